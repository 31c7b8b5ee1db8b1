# PARTITION CLOCK DELAY
# The tree builder balances the top's registers against each partition's
# clock pin plus the insertion delay that its view gives, on wires estimated
# at M5's resistance. Routed, the top's tree crosses the die on long wires
# with detours and came out 190 ps slower, while the partition pins sit near
# the root: on top-25 the top's registers were clocked at 780 to 950 ps at the
# slow corner and the partitions' earliest registers at 560 to 670 ps. Once
# the first global route gives real wires, each partition pin gets a chain of
# clock buffers that brings its earliest registers to the mean arrival of the
# top's registers. The view's min_clock_tree_path is that earliest latency,
# since the port registers stand at the pins beside the clock pin.
proc view_clock_latency {cell} {
  foreach lib $::env(ADDITIONAL_LIBS) {
    if {[file rootname [file tail $lib]] ne "${cell}_slow"} {
      continue
    }
    set text [read [set channel [open $lib]]]
    close $channel
    if {[regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
      return $value
    }
    error "the view $lib gives no min_clock_tree_path"
  }
  error "no slow view of $cell among ADDITIONAL_LIBS"
}

proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

set top_arrivals {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend top_arrivals [clock_arrival [$inst getName]/CLK]
  }
}
set top_latency [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]

# One buffer's delay is read off the tree's own delay chains, where each
# clock buffer drives the next one beside it.
set steps {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend steps [expr {[clock_arrival [$inst getName]/Y] - [clock_arrival [$inst getName]/A]}]
  }
}
if {$steps eq {}} {
  error "the tree has no delay chain to measure a clock buffer's delay on"
}
set step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
puts [format "CLOCK top registers at %.1f ps (mean of %d), one clock buffer %.1f ps" \
  $top_latency [llength $top_arrivals] $step]

# The chains are legalized and the whole design is routed again, so that
# repair reads routed parasitics for every net. Repair on the first route
# stopped with EST-0104 on the new nets, and so did an incremental route of
# them (top-26).
set clock_master [[ord::get_db] findMaster $::env(FRR_CLOCK_BUFFER)]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set pin [$inst findITerm clk]
  set arrival [clock_arrival $name/clk]
  set inside [view_clock_latency [[$inst getMaster] getName]]
  set count [expr {max(0, round(($top_latency - $arrival - $inside) / $step))}]
  puts [format "CLOCK %s pin at %.1f ps, earliest register %.1f ps later, %d buffers" $name $arrival $inside $count]

  # The chain starts at the pin and runs along the partition's edge outside
  # it, and is legalized before the second route.
  set pin_box [$pin getBBox]
  set edge_box [$inst getBBox]
  if {[$pin_box yMax] - [$edge_box yMin] > [$edge_box yMax] - [$pin_box yMin]} {
    set y [$edge_box yMax]
  } else {
    set y [expr {[$edge_box yMin] - [$clock_master getHeight]}]
  }
  for {set index 0} {$index < $count} {incr index} {
    buffer_load $pin $clock_master "${name}_clock_delay_$index" \
      [expr {[$pin_box xMin] + $index * [$clock_master getWidth]}] $y
    [$pin getNet] setSigType CLOCK
  }
}
detailed_placement -max_displacement $displacement
estimate_parasitics -placement
global_route -congestion_iterations 30 -congestion_report_file $out_dir/7_congestion_clock.rpt -allow_congestion
estimate_parasitics -global_routing
