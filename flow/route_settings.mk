# CLOCK TREE AND REPAIR
# The tree's buffers are SLVT, which takes about a tenth off the insertion
# delay and the clock slew, for a few hundred cells. Leaf clusters in the
# partitions are held to 16 sinks within 25 um, because the clock slew limit
# at the typical corner is 60 ps and the routed leaves ran to 161 ps in the
# remap engine at the tree builder's own clusters.
#
# Margins are in ps. The hold margin covers the gap between the placement
# estimate and extracted wires. The platform bars the HB delay cells with
# *xp*, and hold repair alone takes them.
export FRR_CLOCK_BUFFER ?= BUFx12_ASAP7_75t_SL
export FRR_SETUP_MARGIN ?= 5
export FRR_HOLD_MARGIN ?= 10
export FRR_HOLD_CELLS ?= HB*xp67_ASAP7_75t_R
export FRR_MAX_DISPLACEMENT ?= 27 27
# The monitor and the top repair on the first route and then route again
# (see global_route.tcl). The default for the engine re-routes incrementally,
# and its own settings file now takes the whole route again too.
export FRR_GRT_REPAIR ?= $(if $(filter remap_engine,$(LEVEL)),incremental,reroute)

# DETAILED ROUTE
# Rounds of the detailed router. The shared end for the top is the round
# numbered 4, because its early rounds are long and leave time for a whole
# sign-off run only that far. The top's own settings take it further.
# Violations left stand in the routing check. The monitor stops after 32
# rounds, since the rounds after that clear few violations for the time they
# take.
export FRR_DRT_END_ITER ?= $(if $(filter frr_top,$(LEVEL)),4,$(if $(filter plane_monitor,$(LEVEL)),32,64))
# The detailed route stage's own rounds. Where the ECO takes the routed
# database, it routes every signal net again, so the stage before it needs
# only the rounds that settle its wire lengths for the ECO's extraction.
export FRR_ROUTE_END_ITER ?= $(FRR_DRT_END_ITER)

# TOUCH
# Endpoints under the setup margin whose worst path the touch stage takes
export FRR_TOUCH_PATHS ?= 200

# FILL
export FRR_FILL_CELLS ?= DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
                         DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
export FRR_FINAL_DEF = $(ORFS_RESULTS)/6_final.def

ifneq ($(LEVEL),frr_top)
export FRR_CLUSTER_SIZE ?= 16
export FRR_CLUSTER_DIAMETER ?= 25
# A clock sink further than this (Manhattan, um) from its tree buffer gets a
# leaf of its own (leaf_repair.tcl).
export FRR_LEAF_REACH ?= 32
endif

# After the first global route a partition moves sinks between leaves of
# their own branch: a register over this clock slew at the slow corner (the
# limit is 60 ps at the typical one), and a port register further than this
# from the mean of all registers at either corner (the limit is 42 ps), to a
# leaf within this many micrometres.
export FRR_CLOCK_SLEW_LIMIT ?= 60
export FRR_PORT_SKEW_TOLERANCE ?= 20
export FRR_CLOCK_BALANCE_REACH ?= 30
