# ROUTING
export FRR_PATCH_ROUTE = incremental
