set top [dict get $blocks frr_top]
set monitor [dict get $blocks plane_monitor]
set remap [dict get $blocks remap_engine]
set dbu [$top getDbUnitsPerMicron]

proc move_pin {block name layer box} {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$box
  $bpin setPlacementStatus PLACED
}

proc pin_box {block name} {
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  return [list [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

# PARTITION UTILIZATION
# A fifth register file joins the monitor before placement.
set start [dict get $start_blocks plane_monitor]
foreach inst [$start getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbInst_create $start [$inst getMaster] spare_regfile
    break
  }
}

# CHANNELS
# Monitor 3 moves 8 um east, and a cell moves into the first channel.
set east [$top findInst u_monitor_3]
lassign [$east getLocation] x y
$east setPlacementStatus PLACED
$east setLocation [expr {$x + 8 * $dbu}] $y
set west [[$top findInst u_monitor_0] getBBox]
foreach inst [$top getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$west xMax] + $dbu}] [expr {[$west yMin] + 10 * 270}]
    break
  }
}

# OUTLINE
# The die grows east to 4.5:1, which also takes clk off the centre.
set die [$top getDieArea]
$top setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + round(4.5 * [$die dy])}] [$die yMax]]

# PIN ORDER
# Two data pins of plane 1 trade places, and a lookup pin of the remap
# engine goes to its south edge.
lassign [pin_box $top {event1_data[10]}] layer10 box10
lassign [pin_box $top {event1_data[11]}] layer11 box11
move_pin $top {event1_data[10]} $layer11 $box11
move_pin $top {event1_data[11]} $layer10 $box10
lassign [pin_box $remap lookup_valid] layer box
lassign $box x1 y1 x2 y2
move_pin $remap lookup_valid $layer [list $x1 0 $x2 [expr {$y2 - $y1}]]

# SLVT SHARE
# Every LVT cell of the monitor takes its SLVT twin.
set libraries [$monitor getDataBase]
foreach inst [$monitor getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(\w+)_ASAP7_75t_L$} $name -> cell] && ![string match TAPCELL* $name]} {
    $inst swapMaster [$libraries findMaster ${cell}_ASAP7_75t_SL]
  }
}
