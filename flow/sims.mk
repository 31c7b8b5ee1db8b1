SIM_DIR = $(BUILD)/sims
SIM_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_MAKE = $(MAKE) --no-print-directory -f flow/sims.mk BUILD=$(BUILD)

# Netlists come from each level's final database, and SCAN_SOURCE=5_place
# takes the placed ones. SCAN_DB_<level> names another database for one level.
include flow/final_stages.mk
SCAN_SOURCE ?=
SCAN_LEVELS ?= plane_monitor remap_engine frr_top
SCAN_BAD_LEVEL ?= plane_monitor
SCAN_PARTITIONS = plane_monitor remap_engine

ifeq ($(SIM_LEVEL),)

.PHONY: xcheck xcheck-bad scan-sim scan-sim-bad $(addprefix scan-sim-,$(SCAN_LEVELS))

# RESET X CHECK
# The RTL is simulated with the kit's clock gate model, which every
# clock_gate instance uses.
XCHECK_DIR = $(SIM_DIR)/xcheck
XCHECK_BENCH = $(XCHECK_DIR)/reset_xcheck.vvp
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/frr_top.json"))["files"]))')

$(XCHECK_BENCH): tb/reset_xcheck.sv designs/frr_top.json $(wildcard rtl/*.sv macros/*.sv)
	@mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -s reset_xcheck -o $@ tb/reset_xcheck.sv $(RTL_FILES) macros/*.sv \
	  $(SIM_CELLS)/asap7sc7p5t_SEQ_RVT_TT_*.v > $(XCHECK_DIR)/iverilog.log 2>&1 || { cat $(XCHECK_DIR)/iverilog.log; exit 1; }

xcheck: $(XCHECK_BENCH)
	vvp -n $(XCHECK_BENCH) > $(XCHECK_DIR)/xcheck.log 2>&1; \
	  status=$$?; grep '^XCHECK' $(XCHECK_DIR)/xcheck.log; \
	  grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log && [ $$status -eq 0 ]

# The bad case forces the decoder's ready register unknown after reset, and
# succeeds only when the check fails on config_ready.
xcheck-bad: $(XCHECK_BENCH)
	! vvp -n $(XCHECK_BENCH) +break_control > $(XCHECK_DIR)/xcheck_bad.log 2>&1
	@grep -E '^XCHECK (edge|FAIL|PASS)' $(XCHECK_DIR)/xcheck_bad.log
	@grep -q '^XCHECK FAIL' $(XCHECK_DIR)/xcheck_bad.log || { echo 'the reset check did not finish'; exit 1; }
	@grep -q '^XCHECK edge [0-9]*: config_ready is x' $(XCHECK_DIR)/xcheck_bad.log || { echo 'the reset check missed config_ready'; exit 1; }

# SCAN SHIFT
# The kit's models exist for the RVT cells alone, so the simulation copy of a
# netlist maps the other threshold voltages onto them. The cells are the same
# apart from their timing.
scan_db = $(or $(SCAN_DB_$(1)),$(BUILD)/$(1)/$(or $(SCAN_SOURCE),$(FINAL_STAGE_$(1))).odb)
SCAN_MODELS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(SIM_CELLS)/asap7sc7p5t_$(group)_RVT_*.v) macros/*.sv

# A netlist is written afresh on every run, because the source can change
# to an older database.
.PHONY: scan-netlist-refresh
define scan_netlist_rules
$(SIM_DIR)/$(1)/$(1).v: $(call scan_db,$(1)) scan-netlist-refresh
	$(SIM_MAKE) SIM_LEVEL=$(1) SIM_DB=$(call scan_db,$(1)) netlist
$(SIM_DIR)/$(1)/$(1)_sim.v: $(SIM_DIR)/$(1)/$(1).v
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $$< > $$@
endef
$(foreach level,$(sort $(SCAN_LEVELS) $(SCAN_PARTITIONS)),$(eval $(call scan_netlist_rules,$(level))))

# The top netlist links the partition netlists of the same source.
scan_netlists = $(SIM_DIR)/$(1)/$(1)_sim.v $(if $(filter frr_top,$(1)),$(foreach part,$(SCAN_PARTITIONS),$(SIM_DIR)/$(part)/$(part)_sim.v))

# Arguments: level, folder, netlists with the level's own first.
define scan_bench
	@mkdir -p $(2)
	python3 flow/scripts/scan_bench.py --netlist $(firstword $(3)) --chains $(BUILD)/$(1)/scan_chains.json \
	  $(if $(filter frr_top,$(1)),--partition-chains $(foreach part,$(SCAN_PARTITIONS),$(BUILD)/$(part)/scan_chains.json)) \
	  --out-dir $(2)
	iverilog -g2012 -s scan_shift -I $(2) -o $(2)/scan_shift.vvp tb/scan_shift.sv $(3) $(SCAN_MODELS) \
	  > $(2)/iverilog.log 2>&1 || { cat $(2)/iverilog.log; exit 1; }
endef

# Arguments: level, folder.
scan_shift = { start=$$(date +%s); vvp -n $(2)/scan_shift.vvp > $(2)/scan_shift.log 2>&1; status=$$?; \
  grep '^SCAN' $(2)/scan_shift.log; echo "$(1) scan shift took $$(( $$(date +%s) - start )) s"; \
  [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(2)/scan_shift.log; }

scan-sim: $(addprefix scan-sim-,$(SCAN_LEVELS))

define scan_level_rules
scan-sim-$(1): $(call scan_netlists,$(1))
	$$(call scan_bench,$(1),$(SIM_DIR)/$(1)/shift,$(call scan_netlists,$(1)))
	@$$(call scan_shift,$(1),$(SIM_DIR)/$(1)/shift)
endef
$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_level_rules,$(level))))

# The bad case leaves the first SI pin of the level's own netlist open, which
# cuts one chain, and succeeds only when that chain alone fails.
SCAN_BAD_DIR = $(SIM_DIR)/$(SCAN_BAD_LEVEL)/shift_bad
SCAN_BAD_NETLISTS = $(SCAN_BAD_DIR)/cut.v $(wordlist 2,9,$(call scan_netlists,$(SCAN_BAD_LEVEL)))

scan-sim-bad: $(call scan_netlists,$(SCAN_BAD_LEVEL))
	@mkdir -p $(SCAN_BAD_DIR)
	sed -E '0,/\.SI\([^)]*\)/s//.SI()/' $< > $(SCAN_BAD_DIR)/cut.v
	@[ "$$(grep -c '\.SI()' $(SCAN_BAD_DIR)/cut.v)" -eq 1 ] || { echo 'no SI pin was cut'; exit 1; }
	$(call scan_bench,$(SCAN_BAD_LEVEL),$(SCAN_BAD_DIR),$(SCAN_BAD_NETLISTS))
	@! $(call scan_shift,$(SCAN_BAD_LEVEL),$(SCAN_BAD_DIR))
	@grep -q '^SCAN FAIL $(SCAN_BAD_LEVEL): 1 of ' $(SCAN_BAD_DIR)/scan_shift.log || { echo 'the scan check did not fail on one chain alone'; exit 1; }

else

# NETLIST OF ONE LEVEL
include flow/$(SIM_LEVEL)/config.mk
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)
export NUM_CORES ?= 4

.PHONY: netlist
netlist:
	@mkdir -p $(SIM_DIR)/$(SIM_LEVEL)
	FRR_INPUT_DB=$(SIM_DB) FRR_OUT=$(abspath $(SIM_DIR)/$(SIM_LEVEL)) FRR_SIM_NETLIST=$(SIM_DIR)/$(SIM_LEVEL)/$(SIM_LEVEL).v \
	  openroad -no_init -exit -log $(SIM_DIR)/$(SIM_LEVEL)/netlist.log flow/scripts/sim_netlist.tcl > /dev/null
	@test -s $(SIM_DIR)/$(SIM_LEVEL)/$(SIM_LEVEL).v

endif
