set ::clock_tree_built 1
source [file dirname [info script]]/open_corners.tcl

# LAYERS AND CELLS
# The tree was built for wires of M5's resistance. On M2 and M3, at twice
# that, the routed tree of the remap engine spread from 258 to 410 ps of
# latency to 303 to 522, so clock nets keep to M4 and above.
set_routing_layers -signal $::env(FRR_MIN_LAYER)-$::env(FRR_MAX_LAYER) -clock M4-$::env(FRR_MAX_LAYER)
set_global_routing_layer_adjustment $::env(FRR_MIN_LAYER)-$::env(FRR_MAX_LAYER) $::env(FRR_ROUTE_ADJUSTMENT)
unset_dont_use [get_lib_cells SDFHx*]

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 -congestion_report_file $out_dir/7_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

# REPAIR ON ROUTED WIRES
# Each repair re-routes only the nets that it touched.
global_route -start_incremental
repair_design
detailed_placement -max_displacement $displacement
global_route -end_incremental -congestion_report_file $out_dir/7_congestion_design.rpt -allow_congestion
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing -setup -repair_tns 100 -setup_margin $::env(FRR_SETUP_MARGIN)
unset_dont_use [get_lib_cells $::env(FRR_HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(FRR_HOLD_MARGIN)
set_dont_use [get_lib_cells $::env(FRR_HOLD_CELLS)]
detailed_placement -max_displacement $displacement
global_route -end_incremental -congestion_report_file $out_dir/7_congestion_timing.rpt -allow_congestion
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $out_dir/7_antennas.rpt

# SUPPLIES OF ADDED CELLS
global_connect
estimate_parasitics -global_routing
write_db $::env(FRR_OUTPUT_DB)

set stage 7_global_route
source [file dirname [info script]]/stage_report.tcl
