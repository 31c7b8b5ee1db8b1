ifeq ($(LEVEL),frr_top)
include flow/frr_top/stage.mk
else
include flow/stage.mk
endif

include flow/route_settings.mk
LEVEL_ROUTE_SETTINGS := $(wildcard flow/$(LEVEL)/route_settings.mk)
ifneq ($(LEVEL_ROUTE_SETTINGS),)
include $(LEVEL_ROUTE_SETTINGS)
endif

include flow/patch_settings.mk

ROUTE_INPUTS := flow/route_settings.mk $(LEVEL_ROUTE_SETTINGS) $(SCRIPTS)/open_corners.tcl $(SCRIPTS)/stage_report.tcl \
  $(SCRIPTS)/clock_figures.tcl

.PHONY: cts global_route detail_route eco touch final patch

cts:
	$(call run_stage,6_cts,5_place,$(SCRIPTS)/cts.tcl $(SCRIPTS)/pin_buffers.tcl $(SCRIPTS)/leaf_repair.tcl $(FRR_CLOCK_TRUNK_TCL) $(FRR_CLOCK_VIEWS) $(ROUTE_INPUTS),\
	  $(call openroad_stage,6_cts,5_place,cts))

global_route:
	$(call run_stage,7_global_route,6_cts,$(SCRIPTS)/global_route.tcl $(SCRIPTS)/port_hold.tcl $(if $(FRR_CLOCK_LATENCY_TCL),$(FRR_CLOCK_LATENCY_TCL) $(SCRIPTS)/pin_buffers.tcl,$(SCRIPTS)/clock_balance.tcl) $(FRR_CLOCK_TRUNK_TCL) $(FRR_CLOCK_VIEWS) $(ROUTE_INPUTS),\
	  $(call openroad_stage,7_global_route,6_cts,global_route))

detail_route:
	$(call run_stage,8_detail_route,7_global_route,$(SCRIPTS)/detail_route.tcl $(ROUTE_INPUTS),\
	  $(call openroad_stage,8_detail_route,7_global_route,detail_route))

# The ECO repairs timing on the extracted wires of the routed database and
# routes every signal net again from its guide. The touch stage then mends
# the endpoints still short on the ECO's wires and routes only the nets that
# it changes. The partitions' final stage takes its database, and the top's
# takes the detailed route's.
FRR_FINAL_SOURCE ?= $(if $(filter frr_top,$(LEVEL)),8_detail_route,8_touch)

eco:
	$(call run_stage,8_eco,8_detail_route,$(SCRIPTS)/eco.tcl $(SCRIPTS)/port_hold.tcl $(ROUTE_INPUTS),\
	  $(call openroad_stage,8_eco,8_detail_route,eco))

# The touch stage takes the ECO's database, or the detailed route's where a
# level's route settings say so (FRR_TOUCH_SOURCE).
FRR_TOUCH_SOURCE ?= 8_eco

touch:
	$(call run_stage,8_touch,$(FRR_TOUCH_SOURCE),$(SCRIPTS)/eco_touch.tcl $(SCRIPTS)/eco_touch_extract.tcl $(ROUTE_INPUTS),\
	  FRR_INPUT_DB=$(OUT)/$(FRR_TOUCH_SOURCE).odb openroad -no_init -exit $(SCRIPTS)/eco_touch_extract.tcl > $(OUT)/8_touch_extract.log 2>&1 && \
	  $(call openroad_stage,8_touch,$(FRR_TOUCH_SOURCE),eco_touch))

# The final stage also streams the layout, by the platform's own merge of the
# cells' GDS into the routed DEF.
final:
	$(call run_stage,9_final,$(FRR_FINAL_SOURCE),$(SCRIPTS)/final.tcl $(ROUTE_INPUTS),\
	  $(call openroad_stage,9_final,$(FRR_FINAL_SOURCE),final) && \
	  $(ORFS_MAKE) do-gds > $(OUT)/9_gds.log 2>&1 && \
	  cp $(ORFS_RESULTS)/6_final.gds $(OUT)/9_final.gds)

# The patch takes the final database and mends what the routed layout leaves
# over the supply and electrical limits, routing only the nets that it
# changes. Its layout is streamed with the partitions' patched layouts.
patch:
	$(call run_stage,10_patch,9_final,$(SCRIPTS)/patch.tcl flow/patch_settings.mk $(LEVEL_PATCH_SETTINGS) flow/final_stages.mk $(ROUTE_INPUTS) $(PATCH_VIEW_FILES),\
	  FRR_STAGE_LOG=$(OUT)/10_patch.log $(PATCH_ENV) $(call openroad_stage,10_patch,9_final,patch) && \
	  $(ORFS_MAKE) do-gds $(PATCH_GDS) > $(OUT)/10_gds.log 2>&1 && \
	  cp $(ORFS_RESULTS)/6_final.gds $(OUT)/10_patch.gds)
