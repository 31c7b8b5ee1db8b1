LEVEL := frr_top
include flow/stage.mk
include flow/frr_top/product.mk

TOP_SCRIPTS := flow/frr_top
SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The top's synthesis stops at the netlist, because the partitions are black
# boxes that only the floorplan links to their views. The SRAM views are read
# so that the front end knows the macros inside the partitions' RTL.
TOP_SYNTH_MAKE = $(ORFS_MAKE) ADDITIONAL_LEFS= ADDITIONAL_LIBS="$(SRAM_LIBS)"

# The front end writes every parameter of a black box on its instances, at
# the partition's own values, and the timer's netlist reader rejects them.
STRIP_PARAMETERS = s/ \#\(\n(?:[ \t]+\.\w+\([^()\n]*\),?\n)+[ \t]*\) / /g

top_openroad = FRR_INPUT_DB=$(OUT)/$(2).odb FRR_OUTPUT_DB=$(OUT)/$(1).odb \
  openroad -no_init -exit -log $(OUT)/$(1).log $(3) > /dev/null

.PHONY: top-synth top-floorplan top-pdn top-scan top-place top-picture top-picture-final

top-synth:
	$(call run_product_stage,1_synth,$(OUT)/1_synth.v,,$(VERILOG_FILES) $(TOP_SCRIPTS)/stage.mk,\
	  $(TOP_SYNTH_MAKE) clean_synth > /dev/null && \
	  $(TOP_SYNTH_MAKE) $(ORFS_RESULTS)/1_2_yosys.v > $(OUT)/1_synth.log 2>&1 && \
	  perl -0pe '$(STRIP_PARAMETERS)' $(ORFS_RESULTS)/1_2_yosys.v > $(OUT)/1_synth.v && \
	  cp $(ORFS_REPORTS)/synth_stat.txt $(OUT)/1_synth_stat.txt)

# The floorplan links the netlist to the partitions' abstracts first.
top-floorplan:
	$(call run_stage,2_floorplan,1_synth,$(TOP_SCRIPTS)/link.tcl $(TOP_SCRIPTS)/floorplan.tcl \
	    $(SCRIPTS)/pins.tcl $(SCRIPTS)/pin_order.tcl $(SCRIPTS)/macro_straps.tcl $(FRR_MACRO_PLACE) $(FRR_PIN_PLAN) $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS),\
	  FRR_NETLIST=$(OUT)/1_synth.v FRR_OUTPUT_DB=$(OUT)/1_synth.odb \
	    openroad -no_init -exit -log $(OUT)/1_link.log $(TOP_SCRIPTS)/link.tcl > /dev/null && \
	  $(call top_openroad,2_floorplan,1_synth,$(TOP_SCRIPTS)/floorplan.tcl) && \
	  FRR_INPUT_DB=$(OUT)/2_floorplan.odb openroad -no_init -exit -log $(OUT)/2_floorplan_cells.log $(SCRIPTS)/count_cells.tcl > /dev/null)

top-pdn:
	$(call run_stage,3_pdn,2_floorplan,$(SCRIPTS)/top_pdn.tcl,\
	  $(call top_openroad,3_pdn,2_floorplan,$(SCRIPTS)/top_pdn.tcl))

top-scan:
	$(call run_stage,4_scan,3_pdn,$(SCRIPTS)/scan.tcl,\
	  $(call top_openroad,4_scan,3_pdn,$(SCRIPTS)/scan.tcl))

top-place:
	$(call run_stage,5_place,4_scan,$(TOP_SCRIPTS)/place.tcl $(TOP_SCRIPTS)/regions.tcl $(SCRIPTS)/hold_box.tcl $(TOP_SCRIPTS)/scan_stitch.tcl,\
	  $(call top_openroad,5_place,4_scan,$(TOP_SCRIPTS)/place.tcl))

# The pictures are small enough to keep in runs/, at half a micrometre a
# pixel: the placed top and the final one.
top-picture:
	mkdir -p runs
	FRR_INPUT_DB=$(OUT)/5_place.odb FRR_PICTURE=$(abspath runs/frr_top_place.png) FRR_PICTURE_RESOLUTION=0.5 \
	  openroad -no_init -exit -log $(OUT)/picture.log $(TOP_SCRIPTS)/picture.tcl > /dev/null

top-picture-final:
	mkdir -p runs
	FRR_INPUT_DB=$(OUT)/10_patch.odb FRR_PICTURE=$(abspath runs/frr_top_final.png) FRR_PICTURE_RESOLUTION=0.5 \
	  openroad -no_init -exit -log $(OUT)/picture_final.log $(TOP_SCRIPTS)/picture.tcl > /dev/null

# IR SOURCE TABLES
# The partitions' IR runs are fed at the top's via stacks, each of which must
# lie on an M5 strap of its net in the partition's abstract, and the top's at
# its bump feeds. The tables replace the [power] sources of each sign-off
# configuration.
POWER_SOURCES = python3 flow/scripts/power_sources.py
VIEW_LEF = $(abspath $(FRR_VIEW_HOME))/$(1)/views/$(1).lef

.PHONY: top-power-sources top-power-sources-bad

top-power-sources:
	$(POWER_SOURCES) partition $(OUT)/3_pdn_stacks.txt u_monitor_0 $(call VIEW_LEF,plane_monitor) > $(OUT)/plane_monitor_sources.toml
	$(POWER_SOURCES) partition $(OUT)/3_pdn_stacks.txt u_remap $(call VIEW_LEF,remap_engine) > $(OUT)/remap_engine_sources.toml
	$(POWER_SOURCES) top $(OUT)/3_pdn_bumps.txt > $(OUT)/frr_top_sources.toml
	@head -1 $(OUT)/plane_monitor_sources.toml $(OUT)/remap_engine_sources.toml $(OUT)/frr_top_sources.toml

# A stack table with one point beside a VDD strap of the remap engine must be
# refused.
top-power-sources-bad:
	! $(POWER_SOURCES) partition tests/cases/power_sources_off_strap.txt u_remap $(call VIEW_LEF,remap_engine) \
	  > /dev/null 2> $(OUT)/power_sources_bad.log
	@cat $(OUT)/power_sources_bad.log
	@grep -q 'off every M5 strap of their net (1): VDD (0.148, 12.986)' $(OUT)/power_sources_bad.log

# BAD OUTLINE
# The target check on the placed levels of this build, with a case that
# keeps the die at 4:1 but over 85,000 um2 and widens a channel past 12 um.
TARGET_DBS = FRR_DB_frr_top=$(OUT)/5_place.odb \
  $(foreach level,$(FRR_PARTITIONS),FRR_DB_$(level)=$(abspath $(BUILD))/$(level)/5_place.odb \
    FRR_START_DB_$(level)=$(abspath $(BUILD))/$(level)/4_scan.odb)

.PHONY: top-outline-bad

top-outline-bad:
	! $(TARGET_DBS) FRR_CHECK_CASE=tests/cases/top_outline_bad.tcl \
	  openroad -no_init -exit flow/scripts/check_targets.tcl > $(OUT)/check_outline_bad.log 2>&1
	@grep -E '^(PASS|FAIL|CHECK|Error)' $(OUT)/check_outline_bad.log
	@grep -q '^FAIL outline_aspect: [0-9]* um2 against' $(OUT)/check_outline_bad.log || { echo 'check_targets missed the die area'; exit 1; }
	@grep -q '^FAIL channel_width: a channel of 1[2-9]' $(OUT)/check_outline_bad.log || { echo 'check_targets missed the wide channel'; exit 1; }
