FLAT_OUT := $(BUILD)/flat
FLAT_SCRIPT := flow/scripts/flat_timing.tcl
FLAT_CORNERS := slow fast
FLAT_MODES := func shift

# INPUTS
include flow/final_stages.mk
FRR_FLAT_TOP_NETLIST ?= $(BUILD)/frr_top/$(FINAL_STAGE_frr_top).v
FRR_FLAT_TOP_SPEF ?= $(BUILD)/frr_top/$(FINAL_STAGE_frr_top).spef
FRR_FLAT_MONITOR_NETLIST ?= $(BUILD)/plane_monitor/$(FINAL_STAGE_plane_monitor).v
FRR_FLAT_MONITOR_SPEF ?= $(BUILD)/plane_monitor/$(FINAL_STAGE_plane_monitor).spef
FRR_FLAT_REMAP_NETLIST ?= $(BUILD)/remap_engine/$(FINAL_STAGE_remap_engine).v
FRR_FLAT_REMAP_SPEF ?= $(BUILD)/remap_engine/$(FINAL_STAGE_remap_engine).spef

FLAT_ENV = FRR_FLAT_TOP_NETLIST=$(FRR_FLAT_TOP_NETLIST) FRR_FLAT_TOP_SPEF=$(FRR_FLAT_TOP_SPEF) \
  FRR_FLAT_MONITOR_NETLIST=$(FRR_FLAT_MONITOR_NETLIST) FRR_FLAT_MONITOR_SPEF=$(FRR_FLAT_MONITOR_SPEF) \
  FRR_FLAT_REMAP_NETLIST=$(FRR_FLAT_REMAP_NETLIST) FRR_FLAT_REMAP_SPEF=$(FRR_FLAT_REMAP_SPEF) \
  FRR_FLAT_SKIP_ANNOTATION=$(FRR_FLAT_SKIP_ANNOTATION) FRR_FLAT_IDEAL_CLOCKS=$(FRR_FLAT_IDEAL_CLOCKS)

FLAT_RUNS := $(foreach corner,$(FLAT_CORNERS),$(addprefix flat-$(corner)-,$(FLAT_MODES)))

.PHONY: flat-timing flat-timing-bad $(FLAT_RUNS)

# ONE SESSION A CORNER AND MODE
define flat_rules
flat-$(1)-$(2):
	@mkdir -p $$(FLAT_OUT)/$(1)
	@echo "flat timing $(1) $(2)"
	@$$(FLAT_ENV) FRR_FLAT_CORNER=$(1) FRR_FLAT_MODE=$(2) FRR_FLAT_REPORTS=$$(FLAT_OUT)/$(1) \
	  sta -no_init -exit $$(FLAT_SCRIPT) > $$(FLAT_OUT)/$(1)/$(2).log 2>&1 || \
	  { grep -E '^(missing input|FLAT TIMING FAILED|Error)' $$(FLAT_OUT)/$(1)/$(2).log || tail -n 5 $$(FLAT_OUT)/$(1)/$(2).log; exit 1; }
	@test -s $$(FLAT_OUT)/$(1)/$(2)_summary.txt
endef
$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(eval $(call flat_rules,$(corner),$(mode)))))

# The sessions take a thread each, so make -j4 runs them side by side. The
# target fails unless every worst slack of every session is at least 0.
FLAT_SUMMARIES = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_OUT)/$(corner)/$(mode)_summary.txt))

flat-timing: $(FLAT_RUNS)
	@for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    echo; sed '/^Libraries/,$$d' $(FLAT_OUT)/$$corner/$${mode}_summary.txt; \
	  done; \
	done
	@echo
	@awk '/^  (setup|hold) worst slack/ { total++; if ($$4 + 0 < 0) { missed++; print "miss: " FILENAME ": " $$1 " " $$4 " ps" } } \
	  END { if (total != 2 * $(words $(FLAT_SUMMARIES))) { print "FAIL flat_timing: " total " worst slacks read"; exit 1 } \
	        if (missed) { print "FAIL flat_timing: " missed " of " total " worst slacks below 0"; exit 1 } \
	        print "PASS flat_timing: " total " worst slacks at least 0" }' $(FLAT_SUMMARIES)

# BAD INPUTS
# Each case must stop the run with its fault named. The second gives the
# monitor's parasitics to the remap engine, so it needs the real inputs.
flat-timing-bad:
	@mkdir -p $(FLAT_OUT)/bad
	! $(FLAT_ENV) FRR_FLAT_SKIP_ANNOTATION= FRR_FLAT_REMAP_SPEF=$(FLAT_OUT)/bad/missing.spef \
	  FRR_FLAT_REPORTS=$(FLAT_OUT)/bad/missing sta -no_init -exit $(FLAT_SCRIPT) > $(FLAT_OUT)/bad/missing.log 2>&1
	@grep -E '^(missing input|FLAT TIMING FAILED)' $(FLAT_OUT)/bad/missing.log
	@[ "$$(grep -c '^missing input:' $(FLAT_OUT)/bad/missing.log)" -eq 1 ] && \
	  grep -q '^missing input: $(FLAT_OUT)/bad/missing.spef (FRR_FLAT_REMAP_SPEF)' $(FLAT_OUT)/bad/missing.log || \
	  { echo 'flat_timing did not stop at the missing SPEF alone'; exit 1; }
	! $(FLAT_ENV) FRR_FLAT_SKIP_ANNOTATION= FRR_FLAT_REMAP_SPEF=$(FRR_FLAT_MONITOR_SPEF) \
	  FRR_FLAT_REPORTS=$(FLAT_OUT)/bad/swapped sta -no_init -exit $(FLAT_SCRIPT) > $(FLAT_OUT)/bad/swapped.log 2>&1
	@grep -E '^FLAT TIMING FAILED' $(FLAT_OUT)/bad/swapped.log
	@grep -q '^FLAT TIMING FAILED: .* drivers with loads' $(FLAT_OUT)/bad/swapped.log || \
	  { echo 'flat_timing did not stop at the parasitics that do not annotate'; exit 1; }
	@! ls $(FLAT_OUT)/bad/*/*_summary.txt 2> /dev/null
