set ::clock_tree_built 1
source [file dirname [info script]]/open_corners.tcl

# LAYERS AND CELLS
# The tree was built for wires of M5's resistance. On M2 and M3, at twice
# that, the routed tree of the remap engine spread from 258 to 410 ps of
# latency to 303 to 522, so clock nets keep to M4 and above.
set_routing_layers -signal $::env(FRR_MIN_LAYER)-$::env(FRR_MAX_LAYER) -clock M4-$::env(FRR_MAX_LAYER)
# At the platform's 0.25 both partitions stopped in the incremental route
# after repair with GRT-0232, and the router asked for 0.14.
set_global_routing_layer_adjustment $::env(FRR_MIN_LAYER)-$::env(FRR_MAX_LAYER) 0.14
unset_dont_use [get_lib_cells SDFHx*]

# CLOCK WIRES
# The tree builder gives its nets double spacing. In the monitor the router
# then took the rule off net by net over 200 rounds of overflow removal, so
# it goes before routing, and clock nets keep single spacing.
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

source [file dirname [info script]]/port_hold.tcl

# GLOBAL ROUTE
pin_access
file delete -force $out_dir/7_congestion.rpt
global_route -congestion_iterations 30 -congestion_report_file $out_dir/7_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

# PARTITION CLOCK DELAY
# The top balances its partitions' pins, and a partition its own sinks.
if {[info exists ::env(FRR_CLOCK_LATENCY_TCL)]} {
  source [file dirname [info script]]/pin_buffers.tcl
  source $::env(FRR_CLOCK_LATENCY_TCL)
} else {
  # The moves leave the parasitics of the moved nets stale, and repair then
  # stopped with EST-0104, so the estimate starts again from placement and
  # every net is routed again.
  source [file dirname [info script]]/clock_balance.tcl
  estimate_parasitics -placement
  file delete -force $out_dir/7_congestion.rpt
  global_route -congestion_iterations 30 -congestion_report_file $out_dir/7_congestion.rpt -allow_congestion
  estimate_parasitics -global_routing
  foreach corner {slow fast} {
    lassign [arrival_figures $names $corner] register_mean
    lassign [arrival_figures $ports $corner] port_mean port_low port_high
    puts [format "CLOCK BALANCE port registers %+.1f to %+.1f ps from the register mean after the moves (%s)" \
      [expr {$port_low - $register_mean}] [expr {$port_high - $register_mean}] $corner]
  }
}

# REPAIR ON ROUTED WIRES
# Each incremental repair re-routes only the nets that it touched. Where the
# first route leaves overflow, each of those re-routes also rips up and routes
# again every net through the overflowed cells, and the monitor's design
# repair had not passed its first net group after 40 minutes. At the top the
# incremental route after setup repair stopped with GRT-0229 (vertical edge
# usage 65535, the largest 16-bit value). The monitor and the top therefore
# repair on the first route's wires and then route every net again.
set overflow [file exists $out_dir/7_congestion.rpt]
# With "placement" design repair reads the placement estimate, because on
# the route's wires the remap engine's design repair re-routes each net that
# it buffers, and that stops the stage with GRT-0183 (heap underflow in the
# router's 3D maze, on a net that repair has made). Timing repaired on the
# estimate as well leaves register outputs driving long routed wires
# unbuffered and misses setup badly after the route, so every net is routed
# after design repair and timing is repaired on those wires. Should
# the router stop in that repair as well, the stage says so and goes on to
# the whole route that follows.
if {$::env(FRR_GRT_REPAIR) eq "placement"} {
  estimate_parasitics -placement
  repair_design
  detailed_placement -max_displacement $displacement
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
  if {[catch {
    repair_timing -setup -repair_tns 100 -setup_margin $::env(FRR_SETUP_MARGIN)
    unset_dont_use [get_lib_cells $::env(FRR_HOLD_CELLS)]
    repair_timing -hold -hold_margin $::env(FRR_HOLD_MARGIN)
  } message]} {
    puts "GRT timing repair on the route's wires stopped: $message"
  }
  set_dont_use [get_lib_cells $::env(FRR_HOLD_CELLS)]
  detailed_placement -max_displacement $displacement
  file delete -force $out_dir/7_congestion_timing.rpt
  global_route -congestion_iterations 30 -congestion_report_file $out_dir/7_congestion_timing.rpt -allow_congestion -verbose
  estimate_parasitics -global_routing
} elseif {$::env(FRR_GRT_REPAIR) eq "reroute"} {
  repair_design
  repair_timing -setup -repair_tns 100 -setup_margin $::env(FRR_SETUP_MARGIN)
  unset_dont_use [get_lib_cells $::env(FRR_HOLD_CELLS)]
  # With FRR_PORT_HOLD set, the registers behind input ports get their hold
  # cells at their own D pins first, because hold repair otherwise puts one
  # large delay cell on a port's net to several registers, and their setup
  # then fails.
  if {[info exists ::env(FRR_PORT_HOLD)] && $::env(FRR_PORT_HOLD)} {
    puts "GRT [port_hold_cells $::env(FRR_HOLD_MARGIN) [expr {$::env(FRR_SETUP_MARGIN) + 40}]] delay cells at input port registers"
  }
  repair_timing -hold -hold_margin $::env(FRR_HOLD_MARGIN)
  set_dont_use [get_lib_cells $::env(FRR_HOLD_CELLS)]
  detailed_placement -max_displacement $displacement
  file delete -force $out_dir/7_congestion_timing.rpt
  global_route -congestion_iterations 30 -congestion_report_file $out_dir/7_congestion_timing.rpt -allow_congestion -verbose
  estimate_parasitics -global_routing
} elseif {$overflow} {
  puts "GRT overflow left after the first route, so repair waits for the ECO"
} else {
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
}

# REPAIR ON THE LAST ROUTE
# The whole route after timing repair gives the nets that repair changed
# wires other than those that repair timed. It can take the worst path far
# below what repair reached, and leave pins over the slew limit that design
# repair on the placement estimate has not seen. With FRR_GRT_LAST_REPAIR
# set, design and timing repair run once more on this route's wires, and
# only the nets that they change are routed again. Should the router stop
# there, the stage says so and routes every net again.
if {[info exists ::env(FRR_GRT_LAST_REPAIR)] && $::env(FRR_GRT_LAST_REPAIR)} {
  report_worst_slack -max -digits 1
  if {[catch {
    global_route -start_incremental
    repair_design
    repair_timing -setup -repair_tns 100 -setup_margin $::env(FRR_SETUP_MARGIN) -skip_buffer_removal
    unset_dont_use [get_lib_cells $::env(FRR_HOLD_CELLS)]
    if {[info exists ::env(FRR_PORT_HOLD)] && $::env(FRR_PORT_HOLD)} {
      puts "GRT [port_hold_cells $::env(FRR_HOLD_MARGIN) [expr {$::env(FRR_SETUP_MARGIN) + 40}]] delay cells at input port registers on the last route"
    }
    repair_timing -hold -hold_margin $::env(FRR_HOLD_MARGIN)
    set_dont_use [get_lib_cells $::env(FRR_HOLD_CELLS)]
    detailed_placement -max_displacement $displacement
    global_route -end_incremental -congestion_report_file $out_dir/7_congestion_last.rpt -allow_congestion
  } message]} {
    puts "GRT repair on the last route stopped: $message"
    global_route -congestion_iterations 30 -allow_congestion
  }
  set_dont_use [get_lib_cells $::env(FRR_HOLD_CELLS)]
  estimate_parasitics -global_routing
}

# ANTENNAS
# The platform has no antenna diode cell, so the check only reports. A
# repair_antennas call here found none (GRT-0246) and dropped the routes, so
# the estimate after it failed with EST-0005.
check_placement -verbose
check_antennas -report_file $out_dir/7_antennas.rpt

# SUPPLIES OF ADDED CELLS
global_connect
write_db $::env(FRR_OUTPUT_DB)

set stage 7_global_route
source [file dirname [info script]]/stage_report.tcl
