# CLOCK SINK BALANCE
# The first global route gives real wires to the tree, and some sinks then
# stand far from where the tree builder put them. A register hung on an
# upper tree net can read clock slew far over the limit, and a leaf of port
# registers can come well after the mean. A register whose clock slew is over
# the limit, or a port register more than the tolerance from the mean of all
# registers, moves to the nearby leaf of its own gated or ungated branch whose
# arrivals are nearest. Port budgets count from that mean, not from the port
# registers' own, because the port registers as a group can sit after the
# mean, further at the fast corner than at the slow one, and their input
# paths then miss hold at the fast corner. Both corners are weighed, because
# the delay buffers at the root of the ungated branch scale otherwise than
# the gated branches do.
source [file dirname [info script]]/clock_figures.tcl

set slew_limit $::env(FRR_CLOCK_SLEW_LIMIT)
set tolerance $::env(FRR_PORT_SKEW_TOLERANCE)
set reach [expr {round($::env(FRR_CLOCK_BALANCE_REACH) * $dbu)}]

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# The clock gate above a net, or the port for an ungated one
proc branch_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [clock_driver $net]
    if {$driver eq "NULL" || [string match ICG* [[$driver getMaster] getName]]} {
      return [expr {$driver eq "NULL" ? "" : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return clk
}

# Late arrival at the slow corner and early at the fast one
proc sink_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/CLK]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc arrival_error {arrival target} {
  lassign $arrival slow fast
  lassign $target target_slow target_fast
  return [expr {max(abs($slow - $target_slow), abs($fast - $target_fast))}]
}

# Leaves: nets of clock buffers that drive registers, with the mean arrival
# and the centre of their registers
set leaves {}
set leaf_sinks [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [clock_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [clocked_register [$iterm getInst]]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set total_slow 0.0
  set total_fast 0.0
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [sink_arrival $iterm] slow fast
    set total_slow [expr {$total_slow + $slow}]
    set total_fast [expr {$total_fast + $fast}]
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set count [llength $sinks]
  lappend leaves [list $net [branch_root $net] [list [expr {$total_slow / $count}] [expr {$total_fast / $count}]] \
    [expr {$x / $count}] [expr {$y / $count}]]
  dict set leaf_sinks [$net getName] $count
}

# A register over the slew limit leaves its leaf whatever the error. A leaf
# takes sinks only up to the tree's cluster size, because the moves would
# otherwise crowd the port registers onto the one leaf nearest the mean,
# which then comes late with too much slew.
proc move_sink {iterm target {force 0}} {
  global leaves reach leaf_sinks
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set root [branch_root $net]
  lassign [$inst getLocation] x y
  set best ""
  set best_error [expr {$force ? inf : [arrival_error [sink_arrival $iterm] $target]}]
  foreach leaf $leaves {
    lassign $leaf leaf_net leaf_root arrival leaf_x leaf_y
    if {$leaf_root ne $root || $leaf_net eq $net} {
      continue
    }
    if {[dict get $leaf_sinks [$leaf_net getName]] >= $::env(FRR_CLUSTER_SIZE)} {
      continue
    }
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} {
      continue
    }
    set error [arrival_error $arrival $target]
    if {$error < $best_error} {
      set best_error $error
      set best $leaf_net
    }
  }
  if {$best eq ""} {
    return 0
  }
  $iterm disconnect
  $iterm connect $best
  dict incr leaf_sinks [$best getName]
  if {[dict exists $leaf_sinks [$net getName]]} {
    dict incr leaf_sinks [$net getName] -1
  }
  return 1
}

set registers {}
foreach inst [$block getInsts] {
  if {[clocked_register $inst]} {
    lappend registers $inst
  }
}
set names [lmap inst $registers {$inst getName}]
lassign [arrival_figures $names slow] mean_slow
lassign [arrival_figures $names fast] mean_fast
set mean [list $mean_slow $mean_fast]

set moved_slew 0
foreach inst $registers {
  set iterm [$inst findITerm CLK]
  if {[get_property [get_pins [$inst getName]/CLK] slew_max_rise] > $slew_limit} {
    incr moved_slew [move_sink $iterm [sink_arrival $iterm] 1]
  }
}

set ports [port_registers]
set moved_port 0
foreach name $ports {
  set iterm [[$block findInst $name] findITerm CLK]
  if {[arrival_error [sink_arrival $iterm] $mean] > $tolerance} {
    incr moved_port [move_sink $iterm $mean]
  }
}
lassign [arrival_figures $ports slow] port_mean port_low port_high
puts [format "CLOCK BALANCE %d registers over %.0f ps of slew and %d port registers moved; port registers %+.1f to %+.1f ps from the register mean before the moves (slow)" \
  $moved_slew $slew_limit $moved_port [expr {$port_low - $mean_slow}] [expr {$port_high - $mean_slow}]]
