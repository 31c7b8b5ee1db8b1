# SUPPLY RAILS
# The engine's 1% share of the static drop binds where two tree buffers meet
# on a rail midway between two straps of its net.
export FRR_PATCH_RAIL_REACH = 1.0

# DESIGN REPAIR
# The engine's slew misses lie on its scan and sweep wires, which the patch
# leaves alone.
export FRR_PATCH_CHECKS = max_capacitance

# ROUTING
# Rerouted nets find no room among the engine's kept wires, and the router
# leaves them shorted to their neighbours, so every net is routed again.
# That route leaves more violations and less setup slack than the final
# stage's database, which the engine therefore keeps (flow/final_stages.mk).
export FRR_PATCH_ROUTE = whole
