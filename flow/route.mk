ifeq ($(LEVEL),frr_top)
include flow/frr_top/stage.mk
else
include flow/stage.mk
endif

# CLOCK TREE AND REPAIR
# Margins are in ps. The hold margin covers the gap between the placement
# estimate and extracted wires. The platform bars the HB delay cells with
# *xp*, and hold repair alone takes them.
export FRR_CLOCK_BUFFER ?= BUFx12_ASAP7_75t_L
export FRR_SETUP_MARGIN ?= 5
export FRR_HOLD_MARGIN ?= 10
export FRR_HOLD_CELLS ?= HB*xp67_ASAP7_75t_R
export FRR_MAX_DISPLACEMENT ?= 27 27

# FILL
export FRR_FILL_CELLS ?= DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
                         DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
export FRR_FINAL_DEF = $(ORFS_RESULTS)/6_final.def

ROUTE_INPUTS := flow/route.mk $(SCRIPTS)/open_corners.tcl $(SCRIPTS)/stage_report.tcl

.PHONY: cts global_route detail_route final

cts:
	$(call run_stage,6_cts,5_place,$(SCRIPTS)/cts.tcl $(ROUTE_INPUTS),\
	  $(call openroad_stage,6_cts,5_place,cts))

global_route:
	$(call run_stage,7_global_route,6_cts,$(SCRIPTS)/global_route.tcl $(ROUTE_INPUTS),\
	  $(call openroad_stage,7_global_route,6_cts,global_route))

detail_route:
	$(call run_stage,8_detail_route,7_global_route,$(SCRIPTS)/detail_route.tcl $(ROUTE_INPUTS),\
	  $(call openroad_stage,8_detail_route,7_global_route,detail_route))

# The final stage also streams the layout, by the platform's own merge of the
# cells' GDS into the routed DEF.
final:
	$(call run_stage,9_final,8_detail_route,$(SCRIPTS)/final.tcl $(ROUTE_INPUTS),\
	  $(call openroad_stage,9_final,8_detail_route,final) && \
	  $(ORFS_MAKE) do-gds > $(OUT)/9_gds.log 2>&1 && \
	  cp $(ORFS_RESULTS)/6_final.gds $(OUT)/9_final.gds)
