LEVELS := plane_monitor remap_engine
STAGES := synth floorplan pdn scan global_place place
BUILD ?= build
export NUM_CORES ?= 4

# THREADS OF THE LAYOUT STAGES
# Placement and routing repeat exactly only at a fixed thread count, so each
# level's stages run at the count that built the figures in the README,
# whatever NUM_CORES says. The engine's touch and final stages run on two
# threads, and its patch on twelve.
FRR_CORES_plane_monitor ?= 4
FRR_CORES_remap_engine ?= 8
FRR_CORES_remap_engine_touch ?= 2
FRR_CORES_remap_engine_final ?= 2
FRR_CORES_remap_engine_patch ?= 12
FRR_CORES_frr_top ?= 12
frr_cores = NUM_CORES=$(or $(FRR_CORES_$(1)_$(2)),$(FRR_CORES_$(1)))

STAGE_MAKE = $(MAKE) --no-print-directory -f flow/stage.mk BUILD=$(BUILD)
ROUTE_MAKE = $(MAKE) --no-print-directory -f flow/route.mk BUILD=$(BUILD)

.PHONY: all ci-place check-floorplan check-floorplan-bad check-place check-place-bad

all: $(addsuffix -place,$(LEVELS))

# STAGES BY LEVEL
define level_rules
.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-scan $(1)-global_place $(1)-place $(1)-check
.PHONY: $(1)-cts $(1)-global_route $(1)-detail_route $(1)-eco $(1)-touch $(1)-final
$(1)-synth:
	$(STAGE_MAKE) LEVEL=$(1) $(call frr_cores,$(1),synth) synth
$(1)-floorplan: $(1)-synth
	$(STAGE_MAKE) LEVEL=$(1) $(call frr_cores,$(1),floorplan) floorplan
$(1)-pdn: $(1)-floorplan
	$(STAGE_MAKE) LEVEL=$(1) $(call frr_cores,$(1),pdn) pdn
$(1)-scan: $(1)-pdn
	$(STAGE_MAKE) LEVEL=$(1) $(call frr_cores,$(1),scan) scan
$(1)-global_place: $(1)-scan
	$(STAGE_MAKE) LEVEL=$(1) $(call frr_cores,$(1),global_place) global_place
$(1)-place: $(1)-global_place
	$(STAGE_MAKE) LEVEL=$(1) $(call frr_cores,$(1),place) place
$(1)-check: $(1)-place
	$(STAGE_MAKE) LEVEL=$(1) $(call frr_cores,$(1),check-place) check-place check-floorplan
$(1)-cts: $(1)-place
	$(ROUTE_MAKE) LEVEL=$(1) $(call frr_cores,$(1),cts) cts
$(1)-global_route: $(1)-cts
	$(ROUTE_MAKE) LEVEL=$(1) $(call frr_cores,$(1),global_route) global_route
$(1)-detail_route: $(1)-global_route
	$(ROUTE_MAKE) LEVEL=$(1) $(call frr_cores,$(1),detail_route) detail_route
$(1)-eco: $(1)-detail_route
	$(ROUTE_MAKE) LEVEL=$(1) $(call frr_cores,$(1),eco) eco
$(1)-touch: $(1)-$(TOUCH_AFTER_$(1))
	$(ROUTE_MAKE) LEVEL=$(1) $(call frr_cores,$(1),touch) touch
$(1)-final: $(1)-$(FINAL_AFTER_$(1))
	$(ROUTE_MAKE) LEVEL=$(1) $(call frr_cores,$(1),final) final
endef
# The stages whose databases each touch and final take (FRR_TOUCH_SOURCE and
# FRR_FINAL_SOURCE in the route settings)
TOUCH_AFTER_plane_monitor := eco
TOUCH_AFTER_remap_engine := detail_route
FINAL_AFTER_plane_monitor := touch
FINAL_AFTER_remap_engine := touch
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# CONTINUOUS INTEGRATION
ci-place: remap_engine-check

check-floorplan-bad: remap_engine-place
	$(STAGE_MAKE) LEVEL=remap_engine check-floorplan-bad

check-place-bad: remap_engine-place
	$(STAGE_MAKE) LEVEL=remap_engine check-place-bad

include flow/top.mk

# CI ENTRY POINT
# Every step runs even when another fails. .ci/step prints one result line a
# step, and SIGNOFF OPEN and PARTIAL count as passed, because open items are
# carried in signoff/pending. Mutants run with the testbench at every level
# since it passes, and CI_MUTANTS= leaves them out of a quick local run.
# Coverage runs from the RTL freeze on.
CI_LEVELS := plane_monitor remap_engine frr_top
CI_MUTANTS ?= ,mutants
CI_CHECKS := lock,design,bench,coverage$(CI_MUTANTS)
CI_JOBS ?= 4
export CI_RESULTS := $(BUILD)/ci

CI_EARLY_remap_engine := $(BUILD)/remap_engine/5_place.odb
CI_EARLY_plane_monitor := $(BUILD)/plane_monitor/1_synth.v
CI_EARLY_frr_top := $(BUILD)/frr_top/1_synth.v
CI_NEEDS_remap_engine := place
CI_NEEDS_plane_monitor := synth-plane_monitor
CI_NEEDS_frr_top := synth-frr_top

CI_STEPS := place ci-place floorplan-bad place-bad early-remap_engine \
            synth-plane_monitor early-plane_monitor synth-frr_top early-frr_top \
            $(addprefix signoff-,$(CI_LEVELS))

.PHONY: ci ci-steps $(addprefix ci-step-,$(CI_STEPS))

ci:
	@rm -rf $(CI_RESULTS)
	@$(MAKE) --no-print-directory -j $(CI_JOBS) ci-steps
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if grep -qsE '^(PASS|OPEN|PARTIAL) ' $(CI_RESULTS)/$$step.result; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    [ -f $(CI_RESULTS)/$$step.result ] || echo "FAIL     $$step (no result)"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The placement chain comes first, because it is the longest.
ci-steps: $(addprefix ci-step-,$(CI_STEPS))

# PARTITION FLOW THROUGH PLACEMENT
# The placement is built once, and the checks then run one after another on
# it, because they share the remap engine's build folder. This chain is the
# longest step of CI (1,344 s of 1,481 s on a shared machine at 4 threads,
# two global placements most of it), so it gets more threads than the rest.
CI_PLACE_CORES ?= 8
ci-step-place:
	@.ci/step place $(MAKE) --no-print-directory remap_engine-place FRR_CORES_remap_engine=$(CI_PLACE_CORES)
ci-step-ci-place: ci-step-place
	@.ci/step --needs place ci-place $(MAKE) --no-print-directory ci-place
ci-step-floorplan-bad: ci-step-ci-place
	@.ci/step --needs place floorplan-bad $(MAKE) --no-print-directory check-floorplan-bad
ci-step-place-bad: ci-step-floorplan-bad
	@.ci/step --needs place place-bad $(MAKE) --no-print-directory check-place-bad

# NETLISTS OF THE LEVELS THAT CI DOES NOT PLACE
ci-step-synth-plane_monitor:
	@.ci/step synth-plane_monitor $(MAKE) --no-print-directory plane_monitor-synth
ci-step-synth-frr_top:
	@.ci/step synth-frr_top $(MAKE) --no-print-directory frr_top-synth

# SIGN-OFF
# Static pattern rules, because make looks for no pattern rule for a phony
# target.
$(addprefix ci-step-signoff-,$(CI_LEVELS)): ci-step-signoff-%:
	@.ci/step --signoff signoff-$* signoff run signoff/$*.toml --only $(CI_CHECKS) --out $(BUILD)/signoff_ci/$*

ci-step-early-remap_engine: ci-step-place
ci-step-early-plane_monitor: ci-step-synth-plane_monitor
ci-step-early-frr_top: ci-step-synth-frr_top
$(addprefix ci-step-early-,$(CI_LEVELS)): ci-step-early-%:
	@.ci/step --signoff --needs $(CI_NEEDS_$*) early-$* \
	  signoff run signoff/$*.toml --early $(CI_EARLY_$*) --out $(BUILD)/signoff_early/$*
include flow/targets.mk

# FULL SIGN-OFF
# Every level is rebuilt to its layout and judged whole, the partitions
# first, because the top's run reads their verdicts. The project's own checks
# follow. It takes hours, so CI leaves it out. Each step prints one result
# line, as in CI, and the design is signed off only when every step passes.
# The results folder goes on the command line, since the exported CI folder
# above would otherwise override it in the sub-make.
SIGNOFF_RESULTS := $(BUILD)/signoff_steps
SIGNOFF_LEVELS := plane_monitor remap_engine frr_top
SIGNOFF_CHECKS := targets targets-bad xcheck xcheck-bad scan-sim scan-sim-bad flat-timing flat-timing-bad
SIGNOFF_STEPS := $(addprefix layout-,$(SIGNOFF_LEVELS)) $(addprefix signoff-,$(SIGNOFF_LEVELS)) $(SIGNOFF_CHECKS)
# The last stage of each level's layout (flow/final_stages.mk)
SIGNOFF_LAYOUT_plane_monitor := plane_monitor-final
SIGNOFF_LAYOUT_remap_engine := remap_engine-final
SIGNOFF_LAYOUT_frr_top := frr_top-patch

.PHONY: signoff signoff-steps $(addprefix signoff-step-,$(SIGNOFF_STEPS))

signoff:
	@rm -rf $(SIGNOFF_RESULTS)
	@$(MAKE) --no-print-directory -j 2 signoff-steps CI_RESULTS=$(SIGNOFF_RESULTS)
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	  grep -qsE '^PASS ' $(SIGNOFF_RESULTS)/$$step.result || failed=$$((failed + 1)); \
	done; \
	echo "signoff: $$failed of $(words $(SIGNOFF_STEPS)) steps not passed (SIGNOFF OPEN is not passed)"; \
	[ $$failed -eq 0 ]

signoff-steps: $(addprefix signoff-step-,$(SIGNOFF_STEPS))

$(addprefix signoff-step-layout-,$(SIGNOFF_LEVELS)): signoff-step-layout-%:
	@.ci/step layout-$* $(MAKE) --no-print-directory $(SIGNOFF_LAYOUT_$*)
signoff-step-layout-frr_top: signoff-step-layout-plane_monitor signoff-step-layout-remap_engine

$(addprefix signoff-step-signoff-,$(SIGNOFF_LEVELS)): signoff-step-signoff-%: signoff-step-layout-%
	@.ci/step --signoff --needs layout-$* signoff-$* signoff run signoff/$*.toml
signoff-step-signoff-frr_top: signoff-step-signoff-plane_monitor signoff-step-signoff-remap_engine

$(addprefix signoff-step-,$(SIGNOFF_CHECKS)): signoff-step-%: signoff-step-layout-frr_top
	@.ci/step $* $(MAKE) --no-print-directory $*
include flow/flat.mk
include flow/sims.mk
include flow/handoff.mk
