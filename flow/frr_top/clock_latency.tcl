# TRUNK ON ROUTED WIRES
# A top with a trunk of its own hangs its taps again on the routed wires,
# and the whole design is routed again.
if {[$block findInst clock_trunk_0_0] ne "NULL"} {
  source $::env(FRR_CLOCK_TRUNK_TCL)
  detailed_placement -max_displacement $displacement
  estimate_parasitics -placement
  global_route -congestion_iterations 30 -congestion_report_file $out_dir/7_congestion_clock.rpt -allow_congestion
  estimate_parasitics -global_routing
  return
}

# CLOCK BALANCE ON ROUTED WIRES
# The tree builder balances the top's registers against each partition's
# clock pin plus the insertion delay that its view gives, and its gated
# branches against its ungated ones, with chains of delay buffers sized on
# wires estimated at M5's resistance. Routed, the estimate does not hold.
# The ungated registers behind the chain at the root come late against the
# gated ones, and the top's registers late against the partitions' earliest
# registers. Once the first global route gives real wires, every chain is
# shortened or lengthened so that the sinks below it come to one target, and
# each partition pin then gets a chain of its own up to the target. The
# target is the latest partition's earliest register, so no partition is
# delayed and the insertion delay falls where the tree builder overshot.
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

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Takes a buffer out: its loads join its input net.
proc remove_buffer {buffer} {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[output_iterm $buffer] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

# Sinks below a clock net, through clock buffers and clock gates. A sink is
# a register's clock pin or a partition's clock pin.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match SDFH* [$master getName]]} {
      lappend sinks [$inst getName]
    } elseif {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
      set output [output_iterm $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$output getNet]]
      }
    }
  }
  return $sinks
}

# SINK ARRIVALS
# A partition's sink time is its clock pin plus the view's min_clock_tree_path,
# the latency of its earliest registers, which are its port registers beside
# the pins.
set arrival [dict create]
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set name [$inst getName]
    set inside [view_clock_latency [$master getName]]
    dict set arrival $name [expr {[clock_arrival $name/clk] + $inside}]
    lappend partitions $inst
    puts [format "CLOCK %s pin at %.1f ps, earliest register %.1f ps later" $name [clock_arrival $name/clk] $inside]
  } elseif {[string match SDFH* [$master getName]]} {
    dict set arrival [$inst getName] [clock_arrival [$inst getName]/CLK]
  }
}
set shift [dict map {name value} $arrival {expr {0.0}}]

set target 0.0
foreach inst $partitions {
  set target [expr {max($target, [dict get $arrival [$inst getName]])}]
}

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
puts [format "CLOCK target %.1f ps, one clock buffer %.1f ps" $target $step]

# DELAY CHAINS
# A chain starts at a delay buffer whose input no delay buffer drives, and
# runs while a delay buffer is the only load. Chains are taken from the root
# down, by the arrival at their first input, so that a chain below another
# corrects only what the upper one left.
set chains {}
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set driver "NULL"
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [string match delaybuf_* [$driver getName]]} {
    continue
  }
  set members [list $inst]
  while 1 {
    set loads {}
    foreach iterm [[[output_iterm [lindex $members end]] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match delaybuf_* [[[lindex $loads 0] getInst] getName]]} {
      break
    }
    lappend members [[lindex $loads 0] getInst]
  }
  lappend chains [list [clock_arrival [$inst getName]/A] $members]
}
set chains [lsort -real -index 0 $chains]

set clock_master [[ord::get_db] findMaster $::env(FRR_CLOCK_BUFFER)]
set added 0
foreach entry $chains {
  set members [lindex $entry 1]
  set last [lindex $members end]
  set sinks [clock_sinks [[output_iterm $last] getNet]]
  if {$sinks eq {}} {
    continue
  }
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [dict get $arrival $sink] + [dict get $shift $sink]}]
  }
  set mean [expr {$total / [llength $sinks]}]
  set count [expr {max(-[llength $members], round(($target - $mean) / $step))}]
  puts [format "CLOCK chain %s of %d buffers, %d sinks at %.1f ps, %+d buffers" \
    [[lindex $members 0] getName] [llength $members] [llength $sinks] $mean $count]

  # The last buffers of a chain go, and their loads join the net before them.
  for {set index 0} {$index > $count} {incr index -1} {
    remove_buffer [lindex $members end]
    set members [lrange $members 0 end-1]
  }

  # New buffers go in front of the chain's first one.
  if {$count > 0} {
    set first_load [lindex $members 0]
    lassign [$first_load getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set buffer [buffer_load [$first_load findITerm A] $clock_master "clock_balance_$added" \
        [expr {$x - ($index + 1) * [$clock_master getWidth]}] $y]
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      incr added
    }
  }
  foreach sink $sinks {
    dict set shift $sink [expr {[dict get $shift $sink] + $count * $step}]
  }
}

# PARTITION PINS
# The chain starts at the pin and runs along the partition's edge outside it,
# and is legalized before the second route.
foreach inst $partitions {
  set name [$inst getName]
  set pin [$inst findITerm clk]
  set time [expr {[dict get $arrival $name] + [dict get $shift $name]}]
  set count [expr {max(0, round(($target - $time) / $step))}]
  puts [format "CLOCK %s earliest register at %.1f ps after the chains, %d buffers" $name $time $count]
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

# The whole design is routed again, so that repair reads routed parasitics
# for every net. Repair on the first route stops with EST-0104 on the new
# nets, and so does an incremental route of them.
detailed_placement -max_displacement $displacement
estimate_parasitics -placement
global_route -congestion_iterations 30 -congestion_report_file $out_dir/7_congestion_clock.rpt -allow_congestion
estimate_parasitics -global_routing
