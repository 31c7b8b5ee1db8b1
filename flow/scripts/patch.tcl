set ::clock_tree_built 1
source [file dirname [info script]]/open_corners.tcl

# EXTRACTED WIRES
# The final stage's SPEF. Extraction in this session would drop the router's
# patches from the database (see eco_touch.tcl).
read_spef -corner slow $out_dir/9_final.spef
read_spef -corner fast $out_dir/9_final.spef
set stage 10_patch_routed
source [file dirname [info script]]/stage_report.tcl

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
  dict set masters_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_routing_layers -signal $::env(FRR_MIN_LAYER)-$::env(FRR_MAX_LAYER) -clock M4-$::env(FRR_MAX_LAYER)
set_global_routing_layer_adjustment $::env(FRR_MIN_LAYER)-$::env(FRR_MAX_LAYER) 0.14
set incremental [expr {$::env(FRR_PATCH_ROUTE) eq "incremental"}]
if {$incremental} {
  global_route -start_incremental
}

# NETS OVER THE SLEW AND CAPACITANCE LIMITS
# Design repair takes only the nets with a pin over a limit of
# FRR_PATCH_CHECKS on the extracted wires, as the report before the patch
# lists them. Every other net is held,
# so the rest of the layout keeps its wires.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
set repair_nets [dict create]
set electrical [open $out_dir/10_patch_routed_electrical.txt]
set check ""
while {[gets $electrical line] >= 0} {
  if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} {
    set check max_$kind
  }
  if {$check ni $::env(FRR_PATCH_CHECKS)
      || ![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> inst_name pin_name]} {
    continue
  }
  set inst [$block findInst [db_name $inst_name]]
  if {$inst eq "NULL"} {
    error "no instance $inst_name in the electrical report's line: $line"
  }
  set net [[$inst findITerm $pin_name] getNet]
  dict set repair_nets [$net getName] $net
}
close $electrical
puts "PATCH [dict size $repair_nets] nets over a limit"
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $repair_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
repair_design -slew_margin $::env(FRR_PATCH_REPAIR_MARGIN) -cap_margin $::env(FRR_PATCH_REPAIR_MARGIN) -verbose

# HOLD ON THE REPAIRED NETS
# A repaired net is faster, and where its slow edge had covered the clock
# skew to a load, that load now misses hold (a scan input in the top's
# registers). Hold repair takes the repaired nets and the nets that repair
# made, with every other net still held.
unset_dont_use [get_lib_cells $::env(FRR_HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(FRR_HOLD_MARGIN) -verbose
set_dont_use [get_lib_cells $::env(FRR_HOLD_CELLS)]
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# CLOCK LEAVES OVER THE SLEW LIMIT
# A leaf whose far registers see a clock slew over the limit at the slow
# corner gets a second buffer of its own kind, driven from the leaf's own
# input and placed among those registers, which it then drives. Each such
# register keeps the depth of its tree.
set clock_slew_limit $::env(FRR_CLOCK_SLEW_LIMIT)
set slow_leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  if {$net eq "NULL"} {
    continue
  }
  set slew [get_property [get_pins [$inst getName]/CLK] slew_max_rise]
  if {$slew > $clock_slew_limit} {
    dict lappend slow_leaves [$net getName] $clock
  }
}
set split_leaves 0
dict for {name clocks} $slow_leaves {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    puts "PATCH leaf $name has no buffer to copy"
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  # The over-limit registers, and every other register of the leaf nearer
  # to their centre than to the driver
  set sum_x 0
  set sum_y 0
  foreach clock $clocks {
    lassign [[$clock getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $clocks]}]
  set centre_y [expr {$sum_y / [llength $clocks]}]
  set moved {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![regexp {^(SDFH|DFFH)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $centre_x) + abs($y - $centre_y) < abs($x - $driver_x) + abs($y - $driver_y)} {
      lappend moved $iterm
    }
  }
  set copy_net [odb::dbNet_create $block ${name}_far]
  $copy_net setSigType CLOCK
  set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_far]
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation $centre_x $centre_y
  $copy setPlacementStatus PLACED
  incr split_leaves
  puts [format "PATCH leaf %s: %d registers to %s at (%.1f, %.1f)" $name [llength $moved] [$copy getName] \
    [microns $centre_x] [microns $centre_y]]
}
puts "PATCH $split_leaves clock leaves split"

# Fillers go once the repairs are made, because removing them also leaves
# stale parasitics.
remove_fillers

# CLOCK BUFFERS ON ONE SUPPLY RAIL
# Buffers of the free-running clock tree switch in every cycle and draw the
# most current of any cell. Two of them on one rail, abutting or facing each
# other across it, add their currents at one point of the rail, and midway
# between two straps of its net that point can take a partition past its
# share of the static drop. One buffer of each such pair goes to
# the nearest free place in a row whose rails no other such buffer touches.
# The moves come after every timing query and repair, because they leave
# the parasitics of their nets stale (EST-0104).
proc free_running {inst} {
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    if {[$net getBTerms] ne ""} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
# A reach of 0 leaves every buffer where it is.
set rail_reach [expr {round($::env(FRR_PATCH_RAIL_REACH) * $dbu)}]
set tree_buffers {}
foreach inst [$block getInsts] {
  if {$rail_reach == 0 || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [$output getSigType] eq "CLOCK" && [free_running $inst]} {
    lappend tree_buffers $inst
  }
}
# Whether a box, from x0 to x1 and between rails y0 and y1, comes within the
# reach of a rail point of another tree buffer
proc rail_conflict {x0 x1 y0 y1 skip} {
  foreach other $::tree_buffers {
    if {$other eq $skip} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMin] > $x1 + $::rail_reach || [$box xMax] < $x0 - $::rail_reach} {
      continue
    }
    foreach rail [list [$box yMin] [$box yMax]] {
      if {$rail == $y0 || $rail == $y1} {
        return 1
      }
    }
  }
  return 0
}
# Occupied x ranges of a row's sites, with the cells of this moment
proc row_cells {y0 y1} {
  set ranges {}
  foreach inst $::row_insts {
    set box [$inst getBBox]
    if {[$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend ranges [list [$box xMin] [$box xMax]]
    }
  }
  return [lsort -integer -index 0 $ranges]
}
proc free_x {row width near} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set gaps {}
  set start [$box xMin]
  foreach range [row_cells [$box yMin] [$box yMax]] {
    lassign $range x0 x1
    if {$x0 - $start >= $width} {
      lappend gaps [list $start $x0]
    }
    set start [expr {max($start, $x1)}]
  }
  if {[$box xMax] - $start >= $width} {
    lappend gaps [list $start [$box xMax]]
  }
  set best ""
  foreach gap $gaps {
    lassign $gap g0 g1
    set x [expr {min(max($near, $g0), $g1 - $width)}]
    set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
    if {$x + $width > $g1} {
      set x [expr {$x - $site}]
    }
    if {$x < $g0} {
      continue
    }
    if {$best eq "" || abs($x - $near) < abs($best - $near)} {
      set best $x
    }
  }
  return $best
}
set row_insts {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    lappend row_insts $inst
  }
}
set moved_buffers 0
set reach [expr {round($::env(FRR_PATCH_RAIL_SEARCH) * $dbu)}]
foreach inst $tree_buffers {
  set box [$inst getBBox]
  if {![rail_conflict [$box xMin] [$box xMax] [$box yMin] [$box yMax] $inst]} {
    continue
  }
  set width [$box getDX]
  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set distance [expr {abs([$row_box yMin] - [$box yMin])}]
    if {$distance > $reach} {
      continue
    }
    set site [[$row getSite] getWidth]
    set x [free_x $row [expr {$width + 2 * $site}] [expr {[$box xMin] - $site}]]
    if {$x ne ""} {
      set x [expr {$x + $site}]
    }
    if {$x eq "" || [rail_conflict $x [expr {$x + $width}] [$row_box yMin] [$row_box yMax] $inst]} {
      continue
    }
    set cost [expr {$distance + abs($x - [$box xMin])}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $row $x]
    }
  }
  if {$best eq ""} {
    puts "PATCH [$inst getName] has no free place within reach"
    continue
  }
  lassign $best cost row x
  set y [[$row getBBox] yMin]
  puts [format "PATCH %s from (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] \
    [microns [$box xMin]] [microns [$box yMin]] [microns $x] [microns $y]]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  incr moved_buffers
}
puts "PATCH $moved_buffers clock buffers moved off shared rails"
global_connect

# LEGALIZATION
# Cells that the patch left alone are locked, so only new, resized and moved
# cells are legalized. These keep a free site on each side, because a cell
# that abuts a kept one can take the access points of its pins, whose wires
# the router then cannot reach (DRT-1231). The moved clock buffers were given
# such a place already.
set locked {}
set patched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    lappend patched [sta::find_instance $name]
  }
}
set_placement_padding -instances $patched -left 1 -right 1
detailed_placement -max_displacement $displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -instances $patched -left 0 -right 0
check_placement -verbose
global_connect

# WIRES
# With FRR_PATCH_ROUTE=incremental, nets whose pins changed or moved lose
# their wires and are routed again from the incremental global route, and
# every other net keeps its wires. With FRR_PATCH_ROUTE=whole, every signal
# net is routed again from a new global route, as in the routing stages.
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set moved [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {$moved} {
    incr changed
  }
  if {($moved || !$incremental) && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "PATCH $changed nets changed"
if {$incremental} {
  global_route -end_incremental -congestion_report_file $out_dir/10_patch_congestion.rpt -allow_congestion
} else {
  pin_access
  global_route -congestion_iterations 30 -congestion_report_file $out_dir/10_patch_congestion.rpt -allow_congestion -verbose
}

# DETAILED ROUTE
# The router can stop with DRT-1231 at a pin of a net whose wires were kept,
# when none of the pin's access points lies in the window that it routes.
# Each net so named loses its wires too, and the route runs again. The pins
# are read from this stage's log, which FRR_STAGE_LOG names.
set_routing_layers -signal $::env(FRR_MIN_LAYER)-$::env(FRR_MAX_LAYER) -clock $::env(FRR_MIN_LAYER)-$::env(FRR_MAX_LAYER)
set rerouted [dict create]
while {[catch {detailed_route -output_drc $out_dir/10_patch_drc.rpt -droute_end_iter $::env(FRR_DRT_END_ITER) \
                 -or_seed 42 -verbose 1} message]} {
  if {$message ne "DRT-1231"} {
    error $message
  }
  set log [open $::env(FRR_STAGE_LOG)]
  set text [read $log]
  close $log
  set count 0
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    if {[dict exists $rerouted $pin]} {
      continue
    }
    dict set rerouted $pin 1
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
    set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "PATCH net [$net getName] of $pin loses its wires"
    incr count
  }
  if {$count == 0} {
    error "DRT-1231 again at the same pins"
  }
}
check_antennas -report_file $out_dir/10_patch_antennas.rpt

# FILL
set fill_cells {}
foreach name $::env(FRR_FILL_CELLS) {
  regsub {_R$} $name {} base
  foreach vt {L R SL} {
    if {[[ord::get_db] findMaster ${base}_$vt] ne "NULL"} {
      lappend fill_cells ${base}_$vt
    }
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# DATABASE, NETLIST AND LAYOUT EXCHANGE
write_db $::env(FRR_OUTPUT_DB)
write_def $::env(FRR_FINAL_DEF)
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL* [$master getName]] || [$master isFiller]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $out_dir/10_patch.v

# PARASITICS AND RESULT
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/10_patch.spef
read_spef -corner slow $out_dir/10_patch.spef
read_spef -corner fast $out_dir/10_patch.spef
set stage 10_patch
source [file dirname [info script]]/stage_report.tcl
report_parasitic_annotation > $out_dir/10_patch_annotation.txt
