source [file dirname [info script]]/open_corners.tcl

# LAYERS AND CELLS
set_routing_layers -signal $::env(FRR_MIN_LAYER)-$::env(FRR_MAX_LAYER) -clock $::env(FRR_MIN_LAYER)-$::env(FRR_MAX_LAYER)
unset_dont_use [get_lib_cells SDFHx*]

# The platform estimates clock wires at 51 ohm/um, and the tree runs on M5
# at 19 ohm/um.
set_wire_rc -clock -layer M5

# SCAN INPUT BUFFERS
# The stitch joins a scan input straight to the SI pin of its first flop, and
# hold repair never delays a net that a port drives. In the remap engine that
# left 29 ps of hold open after the tree, so each such net gets a buffer at
# its pin first.
set scan_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {![string match "$::env(FRR_SCAN_IN)\\\[*" [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL" || [[[lindex $loads 0] getMTerm] getName] ne "SI"} {
    continue
  }
  set load [lindex $loads 0]
  set index [string trim [string range [$bterm getName] [string length $::env(FRR_SCAN_IN)] end] {[]}]
  set buffer [odb::dbInst_create $block $scan_buffer_master "scan_input_buffer_$index"]
  set buffered [odb::dbNet_create $block "scan_input_buffered_$index"]
  $load disconnect
  $load connect $buffered
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set pin_box [$bterm getBBox]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$scan_buffer_master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$scan_buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "CTS [$bterm getName] buffered by [$buffer getName]"
}

# SCAN OUTPUT BUFFERS
# The last flop of each chain drives its scan output with nothing between, so
# the port's load lands on the flop. Each scan output gets a buffer at its pin.
foreach bterm [$block getBTerms] {
  if {![string match "$::env(FRR_SCAN_OUT)\\\[*" [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set index [string trim [string range [$bterm getName] [string length $::env(FRR_SCAN_OUT)] end] {[]}]
  set buffer [odb::dbInst_create $block $scan_buffer_master "scan_output_buffer_$index"]
  set unbuffered [odb::dbNet_create $block "scan_output_unbuffered_$index"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $unbuffered
  }
  [$buffer findITerm A] connect $unbuffered
  [$buffer findITerm Y] connect $net
  set pin_box [$bterm getBBox]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$scan_buffer_master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$scan_buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "CTS [$bterm getName] buffered by [$buffer getName]"
}
detailed_placement -max_displacement $displacement

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the registers around them and costs hold buffers at every SRAM
# input. Their clock pins leave the root net for the tree build and then join
# the leaf net of the nearest ungated register.
set clock_port_net [[$block findBTerm clk] getNet]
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
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf $::env(FRR_CLOCK_BUFFER) -buf_list $::env(FRR_CLOCK_BUFFER)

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
foreach iterm $sram_pins {
  lassign [[$iterm getInst] getLocation] sram_x sram_y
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
  $iterm connect $best
  puts "CTS [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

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
