# CLOCK TREE
# The clock gates sit on the tree builder's macro tree, whose own clusters
# can take gates up to a bank's height apart onto one leaf. That leaf then
# drives too much wire and clocks its gates late, so the clusters are held
# to four gates within 20 um.
export FRR_MACRO_CLUSTER_SIZE = 4
export FRR_MACRO_CLUSTER_DIAMETER = 20

# GLOBAL ROUTE
# The incremental route after repair stops with GRT-0232 on the engine, so
# the engine routes every net again after repair, as the monitor does. Its
# repair reads the placement estimate, since on the first route's wires
# design repair stops the router with GRT-0183 (a heap underflow in the
# router's 3D maze on a net that repair has made).
export FRR_GRT_REPAIR = placement

# DETAILED ROUTE
# The engine's violations at the pins of bank 1's SRAM take rounds beyond
# the tenth, so the router goes on to the round numbered 20. It stops there,
# since the rounds after that spend most of the route's time on its last
# few violations.
export FRR_ROUTE_END_ITER = 20
# The ECO's own route stops after 20 rounds, so that the ECO takes about an
# hour on 8 threads. Violations left then stand in the routing check.
export FRR_DRT_END_ITER = 20

# FINAL
# The ECO's route of every signal net does not converge on the engine and
# leaves far more violations than the detailed route stage does. The touch
# stage, which only changes threshold voltages and keeps every wire, takes
# the detailed route's database instead, and the final takes the touch's.
# The engine misses setup at far more endpoints than the shared count of
# 200, so the touch reads the worst path of 2,000. The Makefile's targets
# follow TOUCH_AFTER_remap_engine and FINAL_AFTER_remap_engine.
export FRR_TOUCH_SOURCE = 8_detail_route
export FRR_TOUCH_PATHS = 2000
export FRR_FINAL_SOURCE = 8_touch
