HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_PARTITIONS := plane_monitor remap_engine
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast

# The partitions' views come from their final databases. Another stage
# (HANDOFF_SOURCE=5_place) serves while the flow is being built, and then no
# stage is brought up to date first. The top's layout and netlist are always
# its final database's, since only that stage writes the merged layout, and
# HANDOFF_TOP_SOURCE moves only its constraints and parasitics.
include flow/final_stages.mk
HANDOFF_SOURCE ?=
HANDOFF_TOP_SOURCE ?=

HANDOFF_MAKE = $(MAKE) --no-print-directory -f flow/handoff.mk BUILD=$(BUILD) HANDOFF_DIR=$(HANDOFF_DIR) \
  HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_TOP_SOURCE=$(HANDOFF_TOP_SOURCE)

need = test -s $(1) || { echo "missing input: $(1)"; exit 1; }
PYTHON_EXE ?= python3

ifeq ($(HANDOFF_LEVEL),)

HANDOFF_TARGETS := $(addprefix handoff-,$(HANDOFF_PARTITIONS) frr_top)

.PHONY: handoff handoff-views $(HANDOFF_TARGETS) handoff-budgets handoff-scan handoff-flat handoff-check handoff-check-bad
.PHONY: handoff-sdc-bad handoff-gds-bad
.PHONY: budgets

# The checks, the budgets and the flat timing read what the views wrote, so
# they follow them.
handoff: handoff-views
	@$(MAKE) --no-print-directory handoff-budgets handoff-scan handoff-flat handoff-check
	@cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off: $$(wc -l < $(HANDOFF_DIR)/SHA256SUMS) files in $(HANDOFF_DIR), listed in SHA256SUMS"

handoff-views: $(HANDOFF_TARGETS)

# VIEWS OF EACH LEVEL
handoff_flow = $(if $(HANDOFF_SOURCE),,$(if $(filter frr_top,$(1)),frr_top-patch,$(1)-views))

define handoff_rules
handoff-$(1): $(call handoff_flow,$(1))
	$$(HANDOFF_MAKE) HANDOFF_LEVEL=$(1) level
endef
$(foreach level,$(HANDOFF_PARTITIONS) frr_top,$(eval $(call handoff_rules,$(level))))

# PARTITION BUDGETS
# make budgets writes the tables that the integration notes show, and the
# hand-off writes them again and stops when they differ from those.
budgets: $(foreach level,$(HANDOFF_PARTITIONS),$(call handoff_flow,$(level)))
	@$(foreach level,$(HANDOFF_PARTITIONS),\
	  $(HANDOFF_MAKE) HANDOFF_LEVEL=$(level) BUDGET_TABLE=flow/$(level)/budgets.rst sdc budgets &&) true

handoff-budgets:
	@$(foreach level,$(HANDOFF_PARTITIONS),\
	  $(HANDOFF_MAKE) HANDOFF_LEVEL=$(level) budgets && \
	  { cmp -s $(HANDOFF_DIR)/$(level)/$(level)_budgets.rst flow/$(level)/budgets.rst || \
	    { diff flow/$(level)/budgets.rst $(HANDOFF_DIR)/$(level)/$(level)_budgets.rst; \
	      echo "flow/$(level)/budgets.rst differs from the hand-off's budgets: run make budgets"; exit 1; }; } &&) true

# SCAN CHAINS
# The chain record of every level, and one table of the chains as the top
# joins them.
handoff-scan:
	@mkdir -p $(HANDOFF_DIR)/scan
	@$(foreach level,$(HANDOFF_PARTITIONS) frr_top,$(call need,$(BUILD)/$(level)/scan_chains.json) && \
	  cp $(BUILD)/$(level)/scan_chains.json $(HANDOFF_DIR)/scan/$(level)_scan_chains.json &&) true
	@python3 flow/scripts/handoff_scan.py $(HANDOFF_DIR)/scan/frr_top_scan_chains.json $(HANDOFF_DIR)/scan/chains.txt \
	  $(foreach plane,0 1 2 3,u_monitor_$(plane)=$(HANDOFF_DIR)/scan/plane_monitor_scan_chains.json) \
	  u_remap=$(HANDOFF_DIR)/scan/remap_engine_scan_chains.json

# FLAT TIMING
# The four sessions of make flat-timing, whose reports and summaries go into
# the hand-off whether their slack is met or not.
handoff-flat:
	@$(MAKE) --no-print-directory $(FLAT_RUNS)
	@mkdir -p $(HANDOFF_DIR)/flat
	@for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    for path in $(FLAT_OUT)/$$corner/$${mode}_*; do \
	      cp $$path $(HANDOFF_DIR)/flat/$${corner}_$$(basename $$path) || exit 1; \
	    done; \
	  done; \
	done

# VIEW CHECK
HANDOFF_CHECK_LEVELS ?= $(HANDOFF_PARTITIONS) frr_top
HANDOFF_TOP_DB ?= $(BUILD)/frr_top/$(FINAL_STAGE_frr_top).odb
HANDOFF_TOP_NETLIST ?= $(HANDOFF_DIR)/frr_top/frr_top.v
HANDOFF_FAULTS := ports liberty clock direction layer side order facing
CHECK_VIEWS_ENV = FRR_HANDOFF_DIR=$(HANDOFF_DIR) FRR_CHECK_LEVELS="$(HANDOFF_CHECK_LEVELS)" \
  FRR_CHECK_TOP_DB=$(HANDOFF_TOP_DB) FRR_CHECK_TOP_NETLIST=$(HANDOFF_TOP_NETLIST) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

handoff-check:
	@mkdir -p $(HANDOFF_WORK)
	@$(CHECK_VIEWS_ENV) openroad -no_init -exit flow/scripts/check_views.tcl > $(HANDOFF_WORK)/check_views.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|CHECK|Error)' $(HANDOFF_WORK)/check_views.log; \
	  grep -q '^CHECK views.*: 0 failures' $(HANDOFF_WORK)/check_views.log && [ $$status -eq 0 ]
	@cp $(HANDOFF_WORK)/check_views.log $(HANDOFF_DIR)/check_views.txt

handoff-sdc-bad:
	$(HANDOFF_MAKE) HANDOFF_LEVEL=plane_monitor sdc-bad

# The bad case takes a monitor off a copy of the top's layout and empties the
# remap engine, and its target succeeds only when the check names both.
HANDOFF_GDS ?= $(HANDOFF_DIR)/frr_top/frr_top.gds
HANDOFF_GDS_PARTITIONS ?= plane_monitor:4:$(BUILD)/plane_monitor/views/plane_monitor.gds \
  remap_engine:1:$(BUILD)/remap_engine/$(FINAL_VIEWS_remap_engine)/remap_engine.gds

handoff-gds-bad:
	@mkdir -p $(HANDOFF_WORK)
	$(PYTHON_EXE) tests/cases/handoff_gds_bad.py $(HANDOFF_GDS) $(HANDOFF_WORK)/frr_top_bad.gds
	! $(PYTHON_EXE) flow/scripts/handoff_gds.py $(HANDOFF_WORK)/frr_top_bad.gds frr_top $(HANDOFF_GDS_PARTITIONS) \
	  > $(HANDOFF_WORK)/gds_bad.log 2>&1
	@cat $(HANDOFF_WORK)/gds_bad.log
	@grep -q '^FAIL gds: frr_top places plane_monitor 3 times' $(HANDOFF_WORK)/gds_bad.log || \
	  { echo 'the layout check missed the lost monitor'; exit 1; }
	@grep -q '^FAIL gds: remap_engine is empty' $(HANDOFF_WORK)/gds_bad.log || \
	  { echo 'the layout check missed the empty remap engine'; exit 1; }

# The bad case spoils the views in memory, and its target succeeds only when
# the check fails and names every kind of fault in it.
handoff-check-bad:
	@mkdir -p $(HANDOFF_WORK)
	! $(CHECK_VIEWS_ENV) FRR_CHECK_CASE=tests/cases/handoff_views_bad.tcl \
	  openroad -no_init -exit flow/scripts/check_views.tcl > $(HANDOFF_WORK)/check_views_bad.log 2>&1
	@grep -E '^(FAIL|CASE|CHECK|Error)' $(HANDOFF_WORK)/check_views_bad.log
	@grep -q '^CHECK ' $(HANDOFF_WORK)/check_views_bad.log || { echo 'check_views did not finish'; exit 1; }
	@for fault in $(HANDOFF_FAULTS); do \
	  grep -q "^FAIL $$fault:" $(HANDOFF_WORK)/check_views_bad.log || { echo "check_views missed the $$fault fault"; exit 1; }; \
	done

else

# ONE LEVEL
include flow/$(HANDOFF_LEVEL)/config.mk
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)
export NUM_CORES ?= 4

LEVEL := $(HANDOFF_LEVEL)
OUT := $(abspath $(BUILD)/$(LEVEL))

# The top's constraints are timed on the views of its partitions' final
# databases, which its patch read.
ifeq ($(LEVEL),frr_top)
HANDOFF_VIEWS := $(foreach level,$(FRR_PARTITIONS),$(abspath $(FRR_VIEW_HOME))/$(level)/$(FINAL_VIEWS_$(level))/$(level))
export ADDITIONAL_LIBS = $(addsuffix _slow.lib,$(HANDOFF_VIEWS))
export FRR_FAST_LIBS = $(addsuffix _fast.lib,$(HANDOFF_VIEWS))
endif
VIEWS := $(HANDOFF_DIR)/$(LEVEL)
WORK := $(HANDOFF_WORK)/$(LEVEL)
SOURCE := $(or $(if $(filter frr_top,$(LEVEL)),$(HANDOFF_TOP_SOURCE),$(HANDOFF_SOURCE)),$(FINAL_STAGE_$(LEVEL)))
VIEW_NAME := $(if $(filter $(FINAL_STAGE_$(LEVEL)),$(SOURCE)),$(FINAL_VIEWS_$(LEVEL)),views)
SOURCE_SPEF := $(wildcard $(OUT)/$(SOURCE).spef)
BUDGET_TABLE ?= $(VIEWS)/$(LEVEL)_budgets.rst

.PHONY: level views sdc sdc-bad spef budgets

level: views sdc spef

ifeq ($(LEVEL),frr_top)
# The final stage merged the partitions' layouts into the top's, and the check
# holds each merged cell to the layout that the top's views took.
views:
	@mkdir -p $(VIEWS)
	@$(call need,$(OUT)/$(FINAL_STAGE_frr_top).gds) && $(call need,$(OUT)/$(FINAL_STAGE_frr_top).v)
	cp $(OUT)/$(FINAL_STAGE_frr_top).gds $(VIEWS)/frr_top.gds
	cp $(OUT)/$(FINAL_STAGE_frr_top).v $(VIEWS)/frr_top.v
	$(PYTHON_EXE) flow/scripts/handoff_gds.py $(VIEWS)/frr_top.gds frr_top \
	  plane_monitor:4:$(FRR_VIEW_HOME)/plane_monitor/$(FINAL_VIEWS_plane_monitor)/plane_monitor.gds \
	  remap_engine:1:$(FRR_VIEW_HOME)/remap_engine/$(FINAL_VIEWS_remap_engine)/remap_engine.gds
else
# The views target writes the abstract, the netlist and each corner's timing
# model in a session of its own.
views:
	$(MAKE) --no-print-directory -f flow/frr_top/views.mk LEVEL=$(LEVEL) BUILD=$(BUILD) FRR_VIEW_SOURCE=$(SOURCE) \
	  FRR_VIEW_NAME=$(VIEW_NAME) views
	@mkdir -p $(VIEWS)
	cp $(OUT)/$(VIEW_NAME)/$(LEVEL).lef $(OUT)/$(VIEW_NAME)/$(LEVEL).v $(VIEWS)/
	cp $(foreach corner,slow typical fast,$(OUT)/$(VIEW_NAME)/$(LEVEL)_$(corner).lib) $(VIEWS)/
endif

# CONSTRAINTS OF EACH MODE
# One session reads the mode's constraints on the level's database and
# writes them out as plain commands, with every delay a number. A second
# session reads that file alone and writes it out again. Both must give the
# same worst and total slacks at both corners, and the same file.
# Arguments: mode, session, constraints read, constraints written.
sdc_session = FRR_INPUT_DB=$(OUT)/$(SOURCE).odb FRR_HANDOFF_MODE_SDC=constraints/$(LEVEL).$(1).sdc \
  FRR_HANDOFF_SDC=$(3) FRR_HANDOFF_WRITE=$(4) FRR_HANDOFF_SPEF=$(SOURCE_SPEF) FRR_HANDOFF_SESSION=$(2) \
  FRR_HANDOFF_FIGURES=$(WORK)/$(1)_$(2).txt NUM_CORES=1 \
  openroad -no_init -exit flow/scripts/handoff_sdc.tcl > $(WORK)/sdc_$(1)_$(2).log 2>&1 || \
  { tail -n 20 $(WORK)/sdc_$(1)_$(2).log; exit 1; }

# Arguments: mode, name of the read session.
sdc_compare = cmp -s $(WORK)/$(1)_write.txt $(WORK)/$(1)_$(2).txt || \
  { paste $(WORK)/$(1)_write.txt $(WORK)/$(1)_$(2).txt; echo "$(LEVEL) $(1): the slacks differ"; exit 1; }; \
  cmp -s $(VIEWS)/$(LEVEL).$(1).sdc $(WORK)/$(1)_$(2)_again.sdc || \
  { echo "$(LEVEL) $(1): the file read back is written out differently"; exit 1; }

sdc:
	@mkdir -p $(VIEWS) $(WORK)
	@$(call need,$(OUT)/$(SOURCE).odb)
	@$(foreach mode,$(HANDOFF_MODES),\
	  $(call sdc_session,$(mode),write,,$(VIEWS)/$(LEVEL).$(mode).sdc) && \
	  $(call sdc_session,$(mode),read,$(VIEWS)/$(LEVEL).$(mode).sdc,$(WORK)/$(mode)_read_again.sdc) && \
	  { $(call sdc_compare,$(mode),read); } && \
	  ! grep -nE '^ *source |\[expr|\$$::' $(VIEWS)/$(LEVEL).$(mode).sdc && \
	  echo "$(LEVEL) $(mode) constraints written, and read back alone with the same slacks" &&) true

# The bad case spoils a copy of the functional constraints, and its target
# succeeds only when the read-back finds other slacks and another file.
sdc-bad:
	@$(call need,$(VIEWS)/$(LEVEL).func.sdc) && $(call need,$(WORK)/func_write.txt)
	sed -f tests/cases/handoff_sdc_bad.sed $(VIEWS)/$(LEVEL).func.sdc > $(WORK)/func_bad.sdc
	@! cmp -s $(VIEWS)/$(LEVEL).func.sdc $(WORK)/func_bad.sdc || { echo 'the bad case changed nothing'; exit 1; }
	@$(call sdc_session,func,bad,$(WORK)/func_bad.sdc,$(WORK)/func_bad_again.sdc)
	@! cmp -s $(WORK)/func_write.txt $(WORK)/func_bad.txt || { echo 'the read-back missed the changed slacks'; exit 1; }
	@! cmp -s $(VIEWS)/$(LEVEL).func.sdc $(WORK)/func_bad_again.sdc || { echo 'the read-back missed the changed file'; exit 1; }
	@paste $(WORK)/func_write.txt $(WORK)/func_bad.txt
	@echo "$(LEVEL): the spoiled func constraints fail the read-back"

# PARASITICS
# The final stage extracts once with the kit's one set of rules, which both
# corners take. A level whose source stage wrote no SPEF is extracted here.
spef:
	@mkdir -p $(VIEWS) $(WORK)
	@spef=$(SOURCE_SPEF); \
	if [ -z "$$spef" ]; then \
	  spef=$(WORK)/$(SOURCE).spef; \
	  FRR_INPUT_DB=$(OUT)/$(SOURCE).odb FRR_HANDOFF_SPEF=$$spef \
	    openroad -no_init -exit flow/scripts/handoff_extract.tcl > $(WORK)/extract.log 2>&1 || \
	    { grep -E '^(HANDOFF|Error)' $(WORK)/extract.log || tail -n 5 $(WORK)/extract.log; exit 1; }; \
	fi; \
	for corner in $(HANDOFF_CORNERS); do cp $$spef $(VIEWS)/$(LEVEL)_$$corner.spef || exit 1; done; \
	echo "$(LEVEL) SPEF at $(HANDOFF_CORNERS) from $$spef"

# The table of every pin with its budget, from the hand-off constraints and
# the level's database.
budgets:
	@mkdir -p $(WORK) $(dir $(BUDGET_TABLE))
	@$(call need,$(VIEWS)/$(LEVEL).func.sdc) && $(call need,$(VIEWS)/$(LEVEL).shift.sdc)
	@FRR_INPUT_DB=$(OUT)/$(SOURCE).odb FRR_BUDGET_TABLE=$(BUDGET_TABLE) NUM_CORES=1 \
	  FRR_BUDGET_SDCS="func $(VIEWS)/$(LEVEL).func.sdc shift $(VIEWS)/$(LEVEL).shift.sdc" \
	  openroad -no_init -exit flow/scripts/budgets.tcl > $(WORK)/budgets.log 2>&1 || \
	  { tail -n 10 $(WORK)/budgets.log; exit 1; }
	@grep '^budgets of' $(WORK)/budgets.log

endif
