# CLOCK TRUNK
# The trunk runs from the clk pin down to the spine and then along it as a
# binary tree of equal stages, each level at half the spacing of the one
# above, so that every node of a level sees the same wires and buffers from
# the pin. The partitions' clock pins and the taps of the top's register
# groups hang on the level that brings them to one arrival, and the tree
# builder builds only the trees below the taps. Below the deepest branching
# level the trunk goes on as unbranched stages of the same buffer beside each
# node, because the partitions' port registers stand about 300 ps below their
# pins and the top's own trees are far shallower. Sourced again on routed
# wires, the script finds the trunk that it built and hangs the taps anew.
set trunk_master [[ord::get_db] findMaster $::env(FRR_CLOCK_BUFFER)]
set clock_port_net [[$block findBTerm clk] getNet]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net must not take its driver's name, because sign-off then reads no
# parasitics on it and Yosys refuses the netlist.
proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc trunk_nodes {} {
  set nodes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_trunk_([0-9]+)_([0-9]+)$} [$inst getName] -> level j]} {
      dict set nodes $level $j $inst
    }
  }
  return $nodes
}

proc nearest_node {nodes level x} {
  set best ""
  set best_distance inf
  foreach buffer [dict values [dict get $nodes $level]] {
    set distance [expr {abs([lindex [centre [$buffer getBBox]] 0] - $x)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  return $best
}

# The partitions' level: the highest at which every partition clock pin has
# a node within one pitch across, so that their pins come as early as the
# trunk allows and at one depth
proc partition_level {nodes} {
  global pin_level pitch
  set block [ord::get_db_block]
  for {set level 0} {$level < $pin_level} {incr level} {
    set near 1
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set x [lindex [centre [[$inst findITerm clk] getBBox]] 0]
      if {abs([lindex [centre [[nearest_node $nodes $level $x] getBBox]] 0] - $x) > $pitch} {
        set near 0
      }
    }
    if {$near} {
      return $level
    }
  }
  return $pin_level
}

# PARTITIONS AND SPINE
# The spine is the strip between the partition row on the south half of
# the die and the one on the north half. The trunk spans the south row's
# clock pins and half a pitch beyond each end, so that the nodes of one
# level stand exactly at those pins.
set die_middle [lindex [centre [$block getDieArea]] 1]
set south_pins {}
set spine_y1 [[$block getDieArea] yMin]
set spine_y2 [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[lindex [centre $box] 1] < $die_middle} {
    set spine_y1 [expr {max($spine_y1, [$box yMax])}]
    lappend south_pins [lindex [centre [[$inst findITerm clk] getBBox]] 0]
  } else {
    set spine_y2 [expr {min($spine_y2, [$box yMin])}]
  }
}
if {[llength $south_pins] < 2 || $spine_y2 <= $spine_y1} {
  error "no spine between two partition rows"
}
set south_pins [lsort -integer $south_pins]
set pitch [expr {double([lindex $south_pins end] - [lindex $south_pins 0]) / ([llength $south_pins] - 1)}]
set span [expr {$pitch * [llength $south_pins]}]
set trunk_x1 [expr {[lindex $south_pins 0] - $pitch / 2.0}]
set trunk_y [expr {($spine_y1 + $spine_y2 - [$trunk_master getHeight]) / 2}]
puts [format "CTS TRUNK spine %.2f to %.2f um, span %.1f um from %.1f um" \
  [microns $spine_y1] [microns $spine_y2] [microns $span] [microns $trunk_x1]]

# TRUNK LEVELS
# Levels branch down to a node spacing of about 30 um, below which the tree
# builder's own clusters serve better. The partitions' pins hang on the
# level with about one node per partition pin, or higher (TAP DEPTH).
set levels 1
while {$span / (2 ** $levels) >= 30 * $dbu} {
  incr levels
}
set deepest [expr {$levels - 1}]
set pin_level [expr {min(round(log([llength $south_pins]) / log(2)), $deepest)}]

if {[$block findInst clock_trunk_0_0] eq "NULL"} {
  set nodes [dict create]
  for {set level 0} {$level < $levels} {incr level} {
    set count [expr {2 ** $level}]
    for {set j 0} {$j < $count} {incr j} {
      set name clock_trunk_${level}_$j
      set buffer [odb::dbInst_create $block $trunk_master $name]
      [$buffer findITerm Y] connect [new_clock_net $name]
      if {$level == 0} {
        [$buffer findITerm A] connect $clock_port_net
      } else {
        [$buffer findITerm A] connect [[output_iterm [dict get $nodes [expr {$level - 1}] [expr {$j / 2}]]] getNet]
      }
      set x [expr {round($trunk_x1 + ($j + 0.5) * $span / $count - [$trunk_master getWidth] / 2)}]
      place_at $buffer $x $trunk_y
      dict set nodes $level $j $buffer
    }
  }
  puts "CTS TRUNK $levels levels of $::env(FRR_CLOCK_BUFFER)"

  # STAGES BELOW THE DEEPEST LEVEL
  # Each stage is one buffer beside the node above it, in the spine, and
  # drives the next stage and the taps that hang on it.
  set width [$trunk_master getWidth]
  for {set stage 1} {$stage <= $::env(FRR_TRUNK_STAGES)} {incr stage} {
    set level [expr {$deepest + $stage}]
    dict for {j above} [dict get $nodes [expr {$level - 1}]] {
      set name clock_trunk_${level}_$j
      set buffer [odb::dbInst_create $block $trunk_master $name]
      [$buffer findITerm Y] connect [new_clock_net $name]
      [$buffer findITerm A] connect [[output_iterm $above] getNet]
      place_at $buffer [expr {[lindex [[dict get $nodes $deepest $j] getLocation] 0] + $stage * $width}] $trunk_y
      dict set nodes $level $j $buffer
    }
  }
  puts "CTS TRUNK $::env(FRR_TRUNK_STAGES) stages below level $deepest"

  # TAPS OF THE TOP'S REGISTERS
  # The top's sinks are grouped by column of the level above the deepest,
  # by row band (south of the spine, in it, north of it) and by kind. Columns
  # of the deepest level left taps of one or two registers that no level
  # brought late enough. Clock gates get taps of their own, because their
  # registers come one gate and one tree later than ungated ones, and their
  # taps then hang higher.
  set groups [dict create]
  foreach iterm [$clock_port_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match clock_trunk_* [$inst getName]]} {
      continue
    }
    lassign [centre [$inst getBBox]] x y
    set column [[nearest_node $nodes [expr {$deepest - 1}] $x] getName]
    if {$y < $spine_y1} {
      set band south
    } elseif {$y > $spine_y2} {
      set band north
    } else {
      set band spine
    }
    set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : "register"}]
    dict lappend groups [list $column $band $kind] $iterm
  }

  set tree_names {}
  set index 0
  dict for {key members} $groups {
    lassign $key column band kind
    set x 0
    set y 0
    foreach iterm $members {
      lassign [centre [[$iterm getInst] getBBox]] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set name clock_tap_$index
    set buffer [odb::dbInst_create $block $trunk_master $name]
    set net [new_clock_net $name]
    [$buffer findITerm Y] connect $net
    foreach iterm $members {
      move_load $iterm $net
    }
    place_at $buffer [expr {$x - [$trunk_master getWidth] / 2}] [expr {$y - [$trunk_master getHeight] / 2}]
    [$buffer findITerm A] connect [[output_iterm [nearest_node $nodes $deepest $x]] getNet]
    lappend tree_names [$net getName]
    puts [format "CTS TRUNK %s %s %s, %d sinks around %.1f %.1f um" $name $band $kind [llength $members] [microns $x] [microns $y]]
    incr index
  }

  # PARTITION CLOCK PINS
  # Each pin gets a tap of its own beside it, so that the pin's load stays
  # off the trunk, on the partitions' level (TAP DEPTH). The tap is the kit's
  # strongest buffer, because a view of a placed partition, with no tree
  # inside, gives its whole clock net as the pin's load (420 fF in a monitor
  # and 864 fF in the remap engine). Beside each tap stand a few stages of
  # the trunk's buffer in series from the same node, so that a partition
  # whose tree is shallower than another's can hang one or two stages lower.
  set partition_level [partition_level $nodes]
  set pin_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [$inst findITerm clk]
    set x [lindex [centre [$pin getBBox]] 0]
    set name clock_tap_$index
    set buffer [odb::dbInst_create $block $pin_master $name]
    [$buffer findITerm Y] connect [new_clock_net $name]
    move_load $pin [[output_iterm $buffer] getNet]
    set node [nearest_node $nodes $partition_level $x]
    [$buffer findITerm A] connect [[output_iterm $node] getNet]
    place_at $buffer [expr {$x - [$pin_master getWidth] / 2}] $trunk_y
    set above $node
    for {set stage 1} {$stage <= $::env(FRR_PIN_STAGES)} {incr stage} {
      set stage_buffer [odb::dbInst_create $block $trunk_master clock_pin_${index}_$stage]
      [$stage_buffer findITerm Y] connect [new_clock_net clock_pin_${index}_$stage]
      [$stage_buffer findITerm A] connect [[output_iterm $above] getNet]
      place_at $stage_buffer [expr {$x + [$pin_master getWidth] / 2 + ($stage - 1) * [$trunk_master getWidth]}] $trunk_y
      set above $stage_buffer
    }
    puts "CTS TRUNK $name for [$inst getName] on [$node getName]"
    incr index
  }

  # TREES BELOW THE TAPS
  # The gates' own clock nets are listed too, because a net that the list
  # leaves out gets no tree.
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend tree_names [$gated getName]
      }
    }
  }
  detailed_placement -max_displacement $displacement
  clock_tree_synthesis -clk_nets [join $tree_names] -sink_clustering_enable -repair_clock_nets \
    -root_buf $::env(FRR_CLOCK_BUFFER) -buf_list $::env(FRR_CLOCK_BUFFER)
  detailed_placement -max_displacement $displacement
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
}

# TAP DEPTH
# A partition's registers arrive at its clock pin's arrival plus their mean
# insertion delay, which the partition writes beside its timing models at
# the slow and the fast corner; the budgets of both levels count from those
# means. Each partition pin hangs, directly or through its own stages, on its
# node of the partitions' level, at the depth that brings its registers
# nearest the latest partition's at both corners, and the target is then the
# mean of the partitions' registers. Every other tap hangs on the node, of
# any level or stage, that brings it nearest the target at both corners: the
# larger of its two misses is the least. A tap's own delay, from its input to
# the mean of its registers, is the tree builder's and stays as built. A
# move to another node changes the wire to it, which is taken to grow with
# the square of its length, at the rate that the present hookups show. A
# register tap hangs only on a node within half a pitch of it across,
# because a longer wire also slows every other load of that node.
#
# The target is the partitions' register mean and not their earliest
# registers (the models' min_clock_tree_path), and both corners are weighed.
# A trunk balanced at the slow corner alone leaves the engine's registers
# late against the top's at the fast one.
set corners {slow fast}
proc view_latency {cell corner} {
  foreach lib $::env(ADDITIONAL_LIBS) {
    if {[file rootname [file tail $lib]] ne "${cell}_slow"} {
      continue
    }
    set name [file dirname $lib]/${cell}_$corner.clock
    if {![file exists $name]} {
      error "no clock latency of $cell beside its view ($name)"
    }
    set channel [open $name]
    set text [read $channel]
    close $channel
    if {[regexp -line {^registers ([-0-9.]+) mean} $text -> value]} {
      return $value
    }
    error "$name gives no register mean"
  }
  error "no slow view of $cell among ADDITIONAL_LIBS"
}

# Late arrival at the slow corner, early at the fast one, as the clock
# figures read them
proc arrival {iterm {corner slow}} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the registers below a clock net, through clock buffers and
# clock gates, and a partition's clock pin
proc sinks_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(SDFH|DFFH|DHL|DLL)} [$master getName]]} {
      lappend pins $iterm
    } elseif {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
      set output [output_iterm [$iterm getInst]]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pins {*}[sinks_below [$output getNet]]
      }
    }
  }
  return $pins
}

proc sink_time {iterm corner} {
  global latency
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    set key [list [$master getName] $corner]
    if {![dict exists $latency $key]} {
      dict set latency $key [view_latency [$master getName] $corner]
    }
    return [expr {[arrival $iterm $corner] + [dict get $latency $key]}]
  }
  return [arrival $iterm $corner]
}

proc hung_node {tap} {
  foreach iterm [[[$tap findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$tap getName] hangs on no trunk node"
}

proc distance {node tap} {
  lassign [centre [$node getBBox]] x1 y1
  lassign [centre [$tap getBBox]] x2 y2
  return [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $::dbu}]
}

proc across {node tap} {
  return [expr {abs([lindex [centre [$node getBBox]] 0] - [lindex [centre [$tap getBBox]] 0])}]
}

# Stages of a partition tap, from its node down
proc pin_stages {tap} {
  regexp {^clock_tap_([0-9]+)$} [$tap getName] -> index
  set stages {}
  for {set stage 1} {$stage <= $::env(FRR_PIN_STAGES)} {incr stage} {
    set inst [[ord::get_db_block] findInst clock_pin_${index}_$stage]
    if {$inst ne "NULL"} {
      lappend stages $inst
    }
  }
  return $stages
}

# Arrival at a tap's registers if it hung on this node, at one corner
proc estimate {tap node corner} {
  global own wire_rate
  set present [hung_node $tap]
  set wire [expr {[arrival [$tap findITerm A] $corner] - [arrival [output_iterm $present] $corner]}]
  return [expr {[arrival [output_iterm $node] $corner] + $wire \
    + [dict get $wire_rate $corner] * ([distance $node $tap] ** 2 - [distance $present $tap] ** 2) \
    + [dict get $own $tap $corner]}]
}

# The larger miss of the two corners
proc miss {tap node targets} {
  set worst 0.0
  foreach corner {slow fast} {
    set worst [expr {max($worst, abs([estimate $tap $node $corner] - [dict get $targets $corner]))}]
  }
  return $worst
}

set latency [dict create]
set nodes [trunk_nodes]
set reach [expr {$pitch / 2}]
set partition_level [partition_level $nodes]
set taps {}
set partition_taps {}
foreach inst [$block getInsts] {
  if {[string match clock_tap_* [$inst getName]]} {
    lappend taps $inst
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend partition_taps $inst
        break
      }
    }
  }
}
puts "CTS TRUNK partition pins on level $partition_level"

# Once on the tree builder's estimate, the taps are hung twice, the second
# time from the arrivals that the first moves gave. On routed wires they are
# hung once, and the level routes again.
set passes [expr {[info exists tree_names] ? 2 : 1}]
for {set pass 1} {$pass <= $passes} {incr pass} {
  set own [dict create]
  set wire_rate [dict create]
  foreach corner $corners {
    set numerator 0.0
    set denominator 0.0
    foreach tap $taps {
      set times {}
      foreach iterm [sinks_below [[output_iterm $tap] getNet]] {
        lappend times [sink_time $iterm $corner]
      }
      set input [arrival [$tap findITerm A] $corner]
      dict set own $tap $corner [expr {[mean $times] - $input}]
      if {$tap in $partition_taps} {
        continue
      }
      set node [hung_node $tap]
      set length [distance $node $tap]
      set wire [expr {$input - [arrival [output_iterm $node] $corner]}]
      set numerator [expr {$numerator + $wire * $length ** 2}]
      set denominator [expr {$denominator + $length ** 4}]
    }
    dict set wire_rate $corner [expr {$denominator > 0 ? $numerator / $denominator : 0.0}]
  }

  # The partitions first: the latest of them at its earliest depth sets
  # where the others hang
  set moves {}
  set choices [dict create]
  set latest [dict create slow -inf fast -inf]
  foreach tap $partition_taps {
    set node [nearest_node $nodes $partition_level [lindex [centre [$tap getBBox]] 0]]
    if {[hung_node $tap] ni [list $node {*}[pin_stages $tap]]} {
      set node [hung_node $tap]
    }
    dict set choices $tap [list $node {*}[pin_stages $tap]]
    foreach corner $corners {
      dict set latest $corner [expr {max([dict get $latest $corner], [estimate $tap $node $corner])}]
    }
  }
  set times [dict create slow {} fast {}]
  foreach tap $partition_taps {
    set best ""
    set best_miss inf
    foreach node [dict get $choices $tap] {
      set node_miss [miss $tap $node $latest]
      if {$node_miss < $best_miss} {
        set best $node
        set best_miss $node_miss
      }
    }
    lappend moves $tap $best
    foreach corner $corners {
      dict lappend times $corner [estimate $tap $best $corner]
    }
  }
  set targets [dict create]
  foreach corner $corners {
    dict set targets $corner [mean [dict get $times $corner]]
  }
  puts [format "CTS TRUNK pass %d: target %.1f ps slow, %.1f ps fast; partitions' registers %.1f to %.1f ps slow, %.1f to %.1f ps fast; wire %.5f ps/um2 slow" \
    $pass [dict get $targets slow] [dict get $targets fast] \
    [tcl::mathfunc::min {*}[dict get $times slow]] [tcl::mathfunc::max {*}[dict get $times slow]] \
    [tcl::mathfunc::min {*}[dict get $times fast]] [tcl::mathfunc::max {*}[dict get $times fast]] [dict get $wire_rate slow]]

  foreach tap $taps {
    if {$tap in $partition_taps} {
      continue
    }
    set best ""
    set best_miss inf
    dict for {level row} $nodes {
      foreach node [dict values $row] {
        if {[across $node $tap] > $reach} {
          continue
        }
        set node_miss [miss $tap $node $targets]
        if {$node_miss < $best_miss} {
          set best $node
          set best_miss $node_miss
        }
      }
    }
    if {$best ne ""} {
      lappend moves $tap $best
    }
  }
  foreach {tap node} $moves {
    if {$node ne [hung_node $tap]} {
      move_load [$tap findITerm A] [[output_iterm $node] getNet]
    }
  }
  estimate_parasitics -placement
}

# UNUSED NODES
# A node that drives nothing goes, from the deepest level up. They go by the
# resizer's own removal, because after odb::dbInst_destroy the next
# repair_design crashed on a stale driver.
for {set stage $::env(FRR_PIN_STAGES)} {$stage >= 1} {incr stage -1} {
  set unused {}
  foreach inst [$block getInsts] {
    if {[string match clock_pin_*_$stage [$inst getName]]
        && [llength [[[output_iterm $inst] getNet] getITerms]] == 1} {
      lappend unused [$inst getName]
    }
  }
  if {$unused ne {}} {
    remove_buffers {*}$unused
    puts "CTS TRUNK unused pin stages removed: $unused"
  }
}
for {set level [expr {[dict size $nodes] - 1}]} {$level >= 0} {incr level -1} {
  set unused {}
  foreach node [dict values [dict get $nodes $level]] {
    if {[llength [[[output_iterm $node] getNet] getITerms]] == 1} {
      lappend unused [$node getName]
    }
  }
  if {$unused ne {}} {
    remove_buffers {*}$unused
    puts "CTS TRUNK unused nodes removed: $unused"
  }
}

# FIGURES
estimate_parasitics -placement
foreach tap $taps {
  set times {}
  set fast_times {}
  foreach iterm [sinks_below [[output_iterm $tap] getNet]] {
    lappend times [sink_time $iterm slow]
    lappend fast_times [sink_time $iterm fast]
  }
  puts [format "CTS TRUNK %s on %s: %.1f ps at its input, %.1f to %.1f ps at its sinks, %.1f to %.1f ps fast" [$tap getName] \
    [[hung_node $tap] getName] [arrival [$tap findITerm A]] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [tcl::mathfunc::min {*}$fast_times] [tcl::mathfunc::max {*}$fast_times]]
}
