# CLOCK TRUNK
# The trunk balances the top's register groups to the partitions' port
# registers, whose mean insertion delay each partition writes beside its
# timing models. The partitions' earliest registers (the models'
# min_clock_tree_path) are not the target, because the engine's port
# registers then come far after the top's mean at the fast corner and miss
# hold at the engine's pins.
export FRR_CLOCK_VIEWS = $(addsuffix _slow.clock,$(FRR_VIEWS)) $(addsuffix _fast.clock,$(FRR_VIEWS))
# Unbranched stages of the trunk's buffer below its deepest branching level,
# on which the top's register groups can hang, since the partitions' port
# registers stand much deeper below their clock pins than the top's
# registers stand in the top's own trees. Stages that no group takes are
# removed.
export FRR_TRUNK_STAGES = 10

# DETAILED ROUTE
# The top's violations are still falling at the round numbered 4, the end
# that the shared settings give it, so the router goes on to the round
# numbered 20 and stops before that once no violation is left. Its late
# rounds are short, since few violations are left by then.
export FRR_DRT_END_ITER = 20

# Stages of the trunk's buffer in series beside each partition's clock tap,
# so that a partition whose registers come earlier than another's can hang
# one or two stages lower. The monitors' registers come earlier than the
# engine's at both corners.
export FRR_PIN_STAGES = 2

# GLOBAL ROUTE
# Registers behind input ports get their hold delay at their own D pins
# before hold repair, which otherwise puts one large delay cell on a port's
# net to several registers and breaks their setup (global_route.tcl).
export FRR_PORT_HOLD = 1
# Design and timing repair once more on the last route's wires, because
# that route leaves pins over the slew limit that design repair on the first
# route has not seen.
export FRR_GRT_LAST_REPAIR = 1
