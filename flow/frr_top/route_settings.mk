# CLOCK TRUNK
# The trunk balances the top's register groups to the partitions' port
# registers, whose mean insertion delay each partition writes beside its
# timing models. On top-33 the trunk balanced them to the partitions'
# earliest registers instead (the models' min_clock_tree_path), and the
# engine's port registers stood about 86 ps after the top's mean at the fast
# corner, with -97.8 ps of hold at the engine's pins.
export FRR_CLOCK_VIEWS = $(addsuffix _slow.clock,$(FRR_VIEWS)) $(addsuffix _fast.clock,$(FRR_VIEWS))
# Unbranched stages of the trunk's buffer below its deepest branching level,
# on which the top's register groups can hang, since the partitions' port
# registers stand about 300 ps below their clock pins at the slow corner and
# the top's own trees are 30 to 180 ps deep (top-33). Stages that no group
# takes are removed.
export FRR_TRUNK_STAGES = 10

# DETAILED ROUTE
# The top's route fell from 3,413 violations after the round numbered 3 to
# 278 after the round numbered 4 (top-32) and stopped there, at the end
# that the shared settings give it. The router now goes on to the round
# numbered 20, and stops before that once no violation is left. top-38
# stopped at the round numbered 12 with one M3 spacing violation that its
# last four rounds had left, at 18 s a round.
export FRR_DRT_END_ITER = 20

# Stages of the trunk's buffer in series beside each partition's clock tap,
# so that a partition whose registers come earlier than another's can hang
# one or two stages lower (the monitors' register mean is about 33 ps under
# the engine's at both corners, monitor-20 and remap-15)
export FRR_PIN_STAGES = 2

# GLOBAL ROUTE
# Registers behind input ports get their hold delay at their own D pins
# before hold repair, which on top-35 put one 181.6 ps cell on a port's net
# to six registers and broke their setup (global_route.tcl).
export FRR_PORT_HOLD = 1
# Design and timing repair once more on the last route's wires: on top-35
# that route left 84 pins over the slew limit, which design repair on the
# first route had not seen.
export FRR_GRT_LAST_REPAIR = 1
