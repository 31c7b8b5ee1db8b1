source [file dirname [info script]]/open_corners.tcl

# LAYERS AND CELLS
set_routing_layers -signal $::env(FRR_MIN_LAYER)-$::env(FRR_MAX_LAYER) -clock $::env(FRR_MIN_LAYER)-$::env(FRR_MAX_LAYER)
unset_dont_use [get_lib_cells SDFHx*]

# The platform estimates clock wires at 51 ohm/um, and the tree runs on M5
# at 19 ohm/um.
set_wire_rc -clock -layer M5

source [file dirname [info script]]/pin_buffers.tcl

proc port_index {bterm prefix} {
  return [string trim [string range [$bterm getName] [string length $prefix] end] {[]}]
}

# SCAN INPUT BUFFERS
# The stitch joins a scan input straight to the SI pin of its first flop, and
# hold repair never delays a net that a port drives. In the remap engine that
# left 29 ps of hold open after the tree, so each such net gets a buffer at
# its pin first.
set pin_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  if {![string match "$::env(FRR_SCAN_IN)\\\[*" [$bterm getName]]} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL" || [[[lindex $loads 0] getMTerm] getName] ne "SI"} {
    continue
  }
  set pin_box [$bterm getBBox]
  set index [port_index $bterm $::env(FRR_SCAN_IN)]
  buffer_load [lindex $loads 0] $pin_buffer_master "scan_input_buffer_$index" [$pin_box xMin] [$pin_box yMin]
  puts "CTS [$bterm getName] buffered"
}

# SCAN OUTPUT BUFFERS
# The last flop of each chain drives its scan output with nothing between, so
# the port's load lands on the flop. Each scan output gets a buffer at its pin.
foreach bterm [$block getBTerms] {
  if {![string match "$::env(FRR_SCAN_OUT)\\\[*" [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set index [port_index $bterm $::env(FRR_SCAN_OUT)]
  set buffer [odb::dbInst_create $block $pin_buffer_master "scan_output_buffer_$index"]
  set unbuffered [odb::dbNet_create $block "scan_output_unbuffered_$index"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $unbuffered
  }
  [$buffer findITerm A] connect $unbuffered
  [$buffer findITerm Y] connect $net
  set pin_box [$bterm getBBox]
  place_at $buffer [$pin_box xMin] [$pin_box yMin]
  puts "CTS [$bterm getName] buffered"
}

# SRAM INPUT BUFFERS
# An SRAM input whose net also feeds logic gets a buffer of its own beside
# the macro, so that hold repair delays the SRAM's branch alone. Without it
# hold repair puts its delay cells at the E4 register outputs, which also
# feed the forwarding path, and costs that path setup.
proc outside_edge {macro pin_box} {
  set macro_box [$macro getBBox]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    return [expr {[$macro_box xMin] - [$master getWidth]}]
  }
  return [$macro_box xMax]
}

proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set clock_port_net [[$block findBTerm clk] getNet]
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || $net eq $clock_port_net || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 2 || [tied $net]} {
      continue
    }
    set pin_box [$iterm getBBox]
    buffer_load $iterm $pin_buffer_master "sram_input_buffer_$sram_buffers" \
      [outside_edge $inst $pin_box] [$pin_box yMin]
    incr sram_buffers
  }
}
puts "CTS $sram_buffers SRAM inputs buffered"
detailed_placement -max_displacement $displacement

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the registers around them and costs hold buffers at every SRAM
# input. Their clock pins leave the root net for the tree build and then join
# the tree beside the leaf of the nearest ungated register.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_port_net} {
      lappend sram_pins $iterm
      $iterm disconnect
    }
  }
}
puts "CTS [llength $sram_pins] SRAM clock pins held off the tree"

# CLOCK TREE
repair_clock_inverters
# Leaf clusters can be bounded per level. The router takes leaf nets on the
# signal layers, where a leaf of 20 sinks over 50 um took detours of up to
# three times its box in the monitor.
set cluster_args {}
if {[info exists ::env(FRR_CLUSTER_SIZE)]} {
  lappend cluster_args -sink_clustering_size $::env(FRR_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(FRR_CLUSTER_DIAMETER)
}
if {[info exists ::env(FRR_MACRO_CLUSTER_SIZE)]} {
  lappend cluster_args -macro_clustering_size $::env(FRR_MACRO_CLUSTER_SIZE) \
    -macro_clustering_max_diameter $::env(FRR_MACRO_CLUSTER_DIAMETER)
}
# A level with a trunk of its own builds it and the trees below its taps.
if {[info exists ::env(FRR_CLOCK_TRUNK_TCL)]} {
  source $::env(FRR_CLOCK_TRUNK_TCL)
} else {
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets {*}$cluster_args \
    -root_buf $::env(FRR_CLOCK_BUFFER) -buf_list $::env(FRR_CLOCK_BUFFER)
}
if {[info exists ::env(FRR_LEAF_REACH)] && $::env(FRR_LEAF_REACH) ne ""} {
  source [file dirname [info script]]/leaf_repair.tcl
}

# SRAM CLOCKS ON THE REGISTER TREE
# A leaf is ungated when the walk from it back through the tree's buffers
# reaches the clock port without passing a clock gate. Checking the leaf's
# own driver alone let SRAM clocks join buffered gated branches, and the
# final netlist then failed equivalence and the gate-level bench.
proc ungated_leaf {iterm} {
  set leaf [$iterm getNet]
  set net $leaf
  while {[llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL" || [string match ICG* [[$driver getMaster] getName]]} {
      return ""
    }
    set input "NULL"
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} {
        set input [$candidate getNet]
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net $input
  }
  return $leaf
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [ungated_leaf [$inst findITerm CLK]]
  if {$net ne ""} {
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y $net]
  }
}
# Each SRAM gets a tree buffer of its own, fed from the net that feeds the
# chosen leaf's buffer, so that it is clocked at the leaf's level. Hung on the
# leaf itself, the two register-file clock pins take its slew far over the
# limit and launch the forwarding registers late.
proc leaf_driver_input {leaf} {
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal]} {
          return [$input getNet]
        }
      }
    }
  }
  return $leaf
}

set sram_clock_master [[ord::get_db] findMaster $::env(FRR_CLOCK_BUFFER)]
set sram_clock_nets [dict create]
foreach iterm $sram_pins {
  set sram [$iterm getInst]
  if {![dict exists $sram_clock_nets [$sram getName]]} {
    lassign [$sram getLocation] sram_x sram_y
    set best ""
    set best_distance inf
    foreach leaf $leaves {
      lassign $leaf x y net
      set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
    set index [dict size $sram_clock_nets]
    set buffer [odb::dbInst_create $block $sram_clock_master "sram_clock_buffer_$index"]
    set clock_net [odb::dbNet_create $block "sram_clock_$index"]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect [leaf_driver_input $best]
    [$buffer findITerm Y] connect $clock_net
    set pin_box [$iterm getBBox]
    place_at $buffer [outside_edge $sram $pin_box] [$pin_box yMin]
    dict set sram_clock_nets [$sram getName] $clock_net
    puts "CTS [$sram getName] clocked by [$buffer getName] from [[leaf_driver_input $best] getName]"
  }
  $iterm connect [dict get $sram_clock_nets [$sram getName]]
}

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# INSERTION DELAY
# Both partitions build their trees to one insertion delay, the mean clock
# latency of the remap engine's registers at the slow corner. The monitor's
# tree is smaller, and it reaches the target with clock buffers of its own
# at the root, each between the clock pin and the tree builder's root, until
# its mean comes within half a stage of the target.
proc register_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDFH|DFFH|DHL|DLL)} [[$inst getMaster] getName]]} {
      lappend pins [$inst getName]/CLK
    }
  }
  return $pins
}

proc latency_figures {pins} {
  set total 0.0
  set low inf
  set high -inf
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    set total [expr {$total + $arrival}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list [expr {$total / [llength $pins]}] $low $high]
}

set clock_pins [register_clock_pins]
lassign [latency_figures $clock_pins] mean low high
puts [format "CTS register clock latency at the slow corner: mean %.1f ps, %.1f to %.1f ps, %d registers" \
  $mean $low $high [llength $clock_pins]]
if {[info exists ::env(FRR_CLOCK_TARGET)] && $::env(FRR_CLOCK_TARGET) ne ""} {
  set target $::env(FRR_CLOCK_TARGET)
  set clock_bterm [$block findBTerm clk]
  set pin_box [$clock_bterm getBBox]
  set stage_master [[ord::get_db] findMaster $::env(FRR_CLOCK_BUFFER)]
  set step_x [expr {[[$block getDieArea] xMax] / 2 > [$pin_box xMin] ? 2000 : -2000}]
  set stages 0
  set stage_delay 0.0
  while {$mean + $stage_delay / 2.0 < $target && $stages < 16} {
    set port_net [$clock_bterm getNet]
    set buffer [odb::dbInst_create $block $stage_master "clock_root_stage_$stages"]
    set net [odb::dbNet_create $block "clock_root_$stages"]
    $net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    place_at $buffer [expr {[$pin_box xMin] + $stages * $step_x}] [expr {[$pin_box yMin] - 2000}]
    estimate_parasitics -placement
    set before $mean
    lassign [latency_figures $clock_pins] mean low high
    set stage_delay [expr {$mean - $before}]
    incr stages
  }
  puts [format "CTS %d root stages for a target of %.1f ps: mean %.1f ps, %.1f to %.1f ps" \
    $stages $target $mean $low $high]
}

# REPAIR
# Hold is repaired at the fast corner with a margin for the difference
# between this estimate and extracted wires.
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement $displacement
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $::env(FRR_SETUP_MARGIN)
unset_dont_use [get_lib_cells $::env(FRR_HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(FRR_HOLD_MARGIN)
set_dont_use [get_lib_cells $::env(FRR_HOLD_CELLS)]
detailed_placement -max_displacement $displacement
optimize_mirroring
check_placement -verbose

# SUPPLIES OF ADDED CELLS
global_connect
estimate_parasitics -placement
write_db $::env(FRR_OUTPUT_DB)

set stage cts
source [file dirname [info script]]/stage_report.tcl
