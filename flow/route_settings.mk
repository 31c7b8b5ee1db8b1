# CLOCK TREE AND REPAIR
# Margins are in ps. The hold margin covers the gap between the placement
# estimate and extracted wires. The platform bars the HB delay cells with
# *xp*, and hold repair alone takes them.
export FRR_CLOCK_BUFFER ?= BUFx12_ASAP7_75t_L
export FRR_SETUP_MARGIN ?= 5
export FRR_HOLD_MARGIN ?= 10
export FRR_HOLD_CELLS ?= HB*xp67_ASAP7_75t_R
export FRR_MAX_DISPLACEMENT ?= 27 27
# The monitor and the top repair on the first route and then route again
# (see global_route.tcl), and the engine re-routes incrementally.
export FRR_GRT_REPAIR ?= $(if $(filter remap_engine,$(LEVEL)),incremental,reroute)

# DETAILED ROUTE
# Rounds of the detailed router. The top's first pass stops after the first
# round, with its violations left, so that it reaches a layout and a whole
# sign-off run; on 8 threads that round alone took about 35 minutes. The
# monitor stops after 32 rounds: monitor-13 reached 7 violations by then and
# still had 5 at the 42nd, about an hour later.
export FRR_DRT_END_ITER ?= $(if $(filter frr_top,$(LEVEL)),1,$(if $(filter plane_monitor,$(LEVEL)),32,64))

# FILL
export FRR_FILL_CELLS ?= DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
                         DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
export FRR_FINAL_DEF = $(ORFS_RESULTS)/6_final.def
