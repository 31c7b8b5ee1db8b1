# BANK REGISTER BOXES
# After a first global placement, each bank's registers and clock gates move
# into a box beside their own bank, the half of the pair's gap on the side of
# the bank's pins, and are held there while a second global placement draws
# the gates between them along. Only the broadcast of the lookup and insert
# fields, the banks' returns and the logic that joins banks then cross a bank
# column. Region fences are not used, because with them the placer puts
# cells over the banks, and the gates that join banks, fenced at one end,
# run paths across the engine and back.
proc bank_of_name {name} {
  if {[regexp {^g_bank\\\[([0-9]+)\\\]\.} $name -> bank]} {
    return $bank
  }
  return ""
}

source [file dirname [info script]]/../scripts/hold_box.tcl

set halo [expr {round($::env(FRR_MACRO_HALO) * $dbu)}]
set strip [expr {round($::env(FRR_HOLD_STRIP) * $dbu)}]
set core [$block getCoreArea]
set bank_boxes {}
set members {}
foreach inst [$block getInsts] {
  set bank [bank_of_name [$inst getName]]
  if {$bank eq ""} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    dict set bank_boxes $bank [$inst getBBox]
  } elseif {[regexp {^(SDFH|DFFH|ICG)} [[$inst getMaster] getName]]} {
    dict lappend members $bank $inst
  }
}

# The first row of each box starts a row above the core's edge.
set row_y [expr {[$core yMin] + 270}]
set held {}
for {set pair 0} {$pair < 4} {incr pair} {
  set west [expr {2 * $pair}]
  set east [expr {$west + 1}]
  set x1 [expr {[[dict get $bank_boxes $west] xMax] + $halo + $strip}]
  set x2 [expr {[[dict get $bank_boxes $east] xMin] - $halo - $strip}]
  set middle [expr {round(($x1 + $x2) / 2.0 / 54.0) * 54}]
  foreach bank [list $west $east] span [list [list $x1 $middle] [list $middle $x2]] {
    lassign $span bx1 bx2
    hold_in_box bank_$bank [list $bx1 $row_y $bx2 [expr {[$core yMax] - 270}]] [dict get $members $bank]
    lappend held {*}[dict get $members $bank]
  }
}
