# CLOCK TREE
# Mean register clock latency of the remap engine at its clock stage, slow
# corner, on placement estimates, which the monitor's root stages meet.
export FRR_CLOCK_TARGET = 274
