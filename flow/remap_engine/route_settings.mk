# CLOCK TREE
# The clock gates sit on the tree builder's macro tree, whose leaves took
# gates up to a bank's height apart on remap-13: one leaf drove 65 fF after
# the first global route, and its gates' outputs came 180 ps late. Their
# clusters are held to four gates within 20 um.
export FRR_MACRO_CLUSTER_SIZE = 4
export FRR_MACRO_CLUSTER_DIAMETER = 20

# GLOBAL ROUTE
# The incremental route after repair stopped at GRT-0232 on remap-8 and again
# on remap-13, so the engine routes every net again after repair, as the
# monitor does. Its repair reads the placement estimate, since on the first
# route's wires design repair stopped remap-15 with GRT-0183 (a heap
# underflow in the router's 3D maze on a net that repair had made).
export FRR_GRT_REPAIR = placement

# DETAILED ROUTE
# remap-10's detailed route took 6,240 s on 8 threads, most of it in rounds
# on its last few violations. remap-18 still had 37 violations after ten
# rounds, at the pins of bank 1's SRAM, and 3 after twenty (3,583 s).
export FRR_ROUTE_END_ITER = 20
# The ECO's own route stops after 20 rounds, so that the ECO takes about an
# hour on 8 threads. Violations left then stand in the routing check.
export FRR_DRT_END_ITER = 20

# FINAL
# The ECO's route of every signal net does not converge on the engine:
# remap-14 stopped with 1,186 violations after 19 rounds, and remap-15 had
# 3,717 after 13 (against 91 after the detailed route stage's 10). The
# touch stage, which only changes threshold voltages and keeps every wire,
# takes the detailed route's database instead, and the final takes the
# touch's. remap-15 missed setup at 1,782 endpoints, so the touch reads the
# worst path of 2,000. The Makefile's targets follow TOUCH_AFTER_remap_engine
# and FINAL_AFTER_remap_engine.
export FRR_TOUCH_SOURCE = 8_detail_route
export FRR_TOUCH_PATHS = 2000
export FRR_FINAL_SOURCE = 8_touch
