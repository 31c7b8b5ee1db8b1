set ::clock_tree_built 1
source [file dirname [info script]]/open_corners.tcl

# EXTRACTED WIRES
# Routed nets are timed on their extracted parasitics. A net that repair adds
# or changes falls back to the placement estimate that open_corners.tcl made.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/8_eco_routed.spef
read_spef -corner slow $out_dir/8_eco_routed.spef
read_spef -corner fast $out_dir/8_eco_routed.spef
set stage 8_eco_routed
source [file dirname [info script]]/stage_report.tcl

# PINS BEFORE REPAIR
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# The router's settings are those of the global route stage, which the
# incremental route reads again.
set_routing_layers -signal $::env(FRR_MIN_LAYER)-$::env(FRR_MAX_LAYER) -clock M4-$::env(FRR_MAX_LAYER)
set_global_routing_layer_adjustment $::env(FRR_MIN_LAYER)-$::env(FRR_MAX_LAYER) 0.14
# Removing a buffer merges the routes of its two nets, and on the detailed
# routes that merge stopped with GRT-0703, so no buffer is removed.
global_route -start_incremental
unset_dont_use [get_lib_cells SDFHx*]
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $::env(FRR_SETUP_MARGIN) -skip_buffer_removal
# Hold is repaired with 15 ps more margin than at the earlier stages,
# because the route after the ECO takes the hold of the input ports well
# below what repair saw.
set hold_target [expr {$::env(FRR_HOLD_MARGIN) + 15}]
unset_dont_use [get_lib_cells $::env(FRR_HOLD_CELLS)]
repair_timing -hold -hold_margin $hold_target

# HOLD AT INPUT PORTS
# Hold repair gives up on input ports into their first registers
# (RSZ-0064) while those registers have most of their setup slack to spare.
# One cell at each register is not always enough, so port_hold.tcl puts
# cells in series. No cell is taken out again, because removing a buffer on
# the routed database stops the incremental route with GRT-0703.
source [file dirname [info script]]/port_hold.tcl
set port_buffers [port_hold_cells $hold_target [expr {$::env(FRR_SETUP_MARGIN) + 40}]]
puts "ECO $port_buffers delay cells at input port registers"
set_dont_use [get_lib_cells $::env(FRR_HOLD_CELLS)]

# LEGALIZATION
# Cells that repair left alone are locked, so only new and resized cells move
# and the rest keep their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# WIRES
# Routed again from the guides. Keeping the wires of unchanged nets and
# routing only the changed ones fills the router's first round with
# violations, with markers on nets that repair never touched, so every
# signal net loses its wires and keeps its guide. Clock nets lose theirs
# too, because with the tree's wires kept the router's first round leaves
# several times as many violations.
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    incr changed
  }
}
puts "ECO $changed nets changed by repair"
global_route -end_incremental -congestion_report_file $out_dir/8_eco_congestion.rpt -allow_congestion
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# DETAILED ROUTE
set_routing_layers -signal $::env(FRR_MIN_LAYER)-$::env(FRR_MAX_LAYER) -clock $::env(FRR_MIN_LAYER)-$::env(FRR_MAX_LAYER)
detailed_route -output_drc $out_dir/8_eco_drc.rpt -droute_end_iter $::env(FRR_DRT_END_ITER) -or_seed 42 -verbose 1

# ANTENNAS
# The platform has no antenna diode cell, so the check only reports.
check_antennas -report_file $out_dir/8_eco_antennas.rpt

write_db $::env(FRR_OUTPUT_DB)
