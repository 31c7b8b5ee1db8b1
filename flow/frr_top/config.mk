include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = frr_top
export DESIGN_NICKNAME = frr_top

# The partitions are black boxes here and enter the floorplan as their views.
# Their RTL is still read, because the front end elaborates every module.
export VERILOG_FILES ?= $(REPO_DIR)/rtl/frr_top.sv \
                        $(sort $(wildcard $(REPO_DIR)/rtl/top_*.sv)) \
                        $(REPO_DIR)/rtl/plane_monitor.sv \
                        $(sort $(wildcard $(REPO_DIR)/rtl/monitor_*.sv)) \
                        $(REPO_DIR)/rtl/path_regfile.sv \
                        $(REPO_DIR)/rtl/remap_engine.sv \
                        $(filter-out %/remap_engine.sv,$(sort $(wildcard $(REPO_DIR)/rtl/remap_*.sv))) \
                        $(REPO_DIR)/rtl/bank_ram.sv \
                        $(REPO_DIR)/rtl/clock_gate.sv \
                        $(REPO_DIR)/rtl/synchronizer.sv
export SYNTH_BLACKBOXES = plane_monitor remap_engine

# The area script of the mapper maps for delay in the end. With the default
# script the event counters' carry was a chain of eleven OR gates behind the
# event port, 87 ps short before placement, and with this one it has 99 ps to
# spare, for 7% more cells.
export ABC_AREA = 1
export SDC_FILE ?= $(REPO_DIR)/constraints/frr_top.sdc

FRR_PARTITIONS = plane_monitor remap_engine
FRR_VIEW_HOME ?= $(BUILD)
FRR_VIEWS = $(foreach level,$(FRR_PARTITIONS),$(abspath $(FRR_VIEW_HOME))/$(level)/views/$(level))
export ADDITIONAL_LEFS = $(addsuffix .lef,$(FRR_VIEWS))
export ADDITIONAL_LIBS = $(addsuffix _slow.lib,$(FRR_VIEWS))
export FRR_FAST_LIBS = $(addsuffix _fast.lib,$(FRR_VIEWS))
export ADDITIONAL_GDS = $(addsuffix .gds,$(FRR_VIEWS))

# FLOORPLAN
# Heights of the three top logic strips, south to north, the least and greatest
# plain channel between neighbouring monitors and the least width of the
# north row's west region. The north strip is as tall as the skid strip, so
# that the M8 pairs that step evenly from the skid strip to the spine also
# land on it. At 2.16 um its M5 straps met no M8 pair (PDN-0179).
export FRR_SKID_STRIP = 6.48
export FRR_SPINE_STRIP = 10.26
export FRR_NORTH_STRIP = 6.48
export FRR_CHANNEL = 6.048
export FRR_MAX_CHANNEL = 12.0
export FRR_WEST_REGION = 60.048
export FRR_PARTITION_HALO = 0.54
export FRR_MACRO_PLACE = $(REPO_DIR)/flow/frr_top/macros.tcl
export FRR_PIN_PLAN = $(REPO_DIR)/flow/frr_top/pins.tcl

# POWER GRID
# M8 straps come in VDD and VSS pairs 3 um apart, so that a pair fits the skid
# strip. M9 straps sit under the bump columns, 25 um apart.
export FRR_M8_WIDTH = 1.6
export FRR_M8_PAIR_STEP = 3.0
export FRR_M8_MAX_PITCH = 20.0
export FRR_M9_WIDTH = 1.6
export FRR_M9_PITCH = 50.0
export FRR_M9_OFFSET = 10.5
export FRR_STACK_CUT_PITCH = 0.08
# Six cut rows give an M6 pad of 454 nm in each stack.
export FRR_STACK_MAX_ROWS = 6
export FRR_M9_CUT_PITCH = 0.114

# PLACEMENT AND ROUTING LAYERS
export FRR_PLACE_DENSITY = 0.55
export FRR_MAX_FANOUT = 24
# Repair buffers on nets that cross a partition stand over it, up to 35 um
# from the nearest row, and legalization takes them that far.
export FRR_MAX_DISPLACEMENT = 100 60
# Share of the spine's length that the aggregator's group takes when it
# stays in the spine, and the width of each skid buffer's box
export FRR_CENTRE_SHARE = 0.35
export FRR_SKID_WIDTH = 40.0
export FRR_MAX_LAYER = M7

# CLOCK
# Delay at each partition's clock pin, sized after the first global route
export FRR_CLOCK_LATENCY_TCL = $(REPO_DIR)/flow/frr_top/clock_latency.tcl
