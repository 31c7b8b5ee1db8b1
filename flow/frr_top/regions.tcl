# REGISTER GROUPS
# The registers of each group of top logic are moved from their first global
# placement into their own box and held there, so that a second global
# placement draws the logic between them along. Region fences are not used,
# because the placer keeps every other cell out of a fenced region, and the
# top logic that belongs to no group then has only the ends of the spine.
source [file dirname [info script]]/../scripts/hold_box.tcl

# Every pattern, of members and of exceptions, must match some instance. A
# pattern that matches nothing leaves its cells out of the region silently,
# and they are then placed far from the registers they serve.
proc hold_in_region {name box patterns {except {}}} {
  set block [ord::get_db_block]
  set members {}
  set matched [dict create]
  foreach inst [$block getInsts] {
    set excluded 0
    foreach pattern $except {
      if {[string match $pattern [$inst getName]]} {
        dict set matched $pattern 1
        set excluded 1
        break
      }
    }
    if {$excluded} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set matched $pattern 1
        lappend members $inst
        break
      }
    }
  }
  foreach pattern [concat $patterns $except] {
    if {![dict exists $matched $pattern]} {
      error "region $name: pattern $pattern matches no instance"
    }
  }
  hold_in_box $name $box $members
  return $members
}

# STRIPS AND REGIONS
# Each box starts and ends on a row, a partition halo away from the partitions.
set core [$block getCoreArea]
set monitor_box [[$block findInst u_monitor_0] getBBox]
set remap_box [[$block findInst u_remap] getBBox]
set halo [expr {round($::env(FRR_PARTITION_HALO) * $dbu)}]
set west_width [expr {round($::env(FRR_WEST_REGION) * $dbu)}]
set north_y1 [expr {[$remap_box yMin] + $halo}]
set held {}

# Each plane's skid buffer stands at its own event pins in the south strip,
# in a box of its own under the middle of its monitor.
set skid_width [expr {round($::env(FRR_SKID_WIDTH) * $dbu)}]
for {set plane 0} {$plane < 4} {incr plane} {
  set box [[$block findInst u_monitor_$plane] getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend held {*}[hold_in_region skid_$plane \
    [list [expr {$middle - $skid_width / 2}] [$core yMin] [expr {$middle + $skid_width / 2}] [expr {[$box yMin] - $halo}]] \
    [list "gen_plane*\\\[$plane*.u_skid.*"]]
}

# The aggregator, the spine registers that feed it, the tick generator and
# the reset synchronizer form one group. It takes the part of the north row
# between the west region and the remap engine when that is larger than the
# middle of the spine, which is the case whenever the monitor row sets the
# die's width. A group stretched along the 9 um of the spine has wires of
# 100 um inside one cycle.
set west_x2 [expr {min([$core xMin] + $west_width, [$remap_box xMin]) - 10 * $halo}]
set spine_width [expr {round($::env(FRR_CENTRE_SHARE) * [$core dx] / 54.0) * 54}]
set spine_x [expr {round(([$core xMin] + [$core xMax]) / 2 / 54.0) * 54}]
set spine_box [list [expr {$spine_x - $spine_width / 2}] [expr {[$monitor_box yMax] + $halo}] \
  [expr {$spine_x + $spine_width / 2}] [expr {[$remap_box yMin] - $halo}]]
set north_box [list [expr {$west_x2 + 10 * $halo}] $north_y1 [expr {[$remap_box xMin] - 10 * $halo}] [$core yMax]]
proc box_area {box} {
  lassign $box x1 y1 x2 y2
  return [expr {max(0.0, double($x2 - $x1)) * max(0.0, double($y2 - $y1))}]
}
set centre_box [expr {[box_area $north_box] > [box_area $spine_box] ? $north_box : $spine_box}]
lappend held {*}[hold_in_region centre $centre_box \
  {u_aggregator.* gen_plane*.u_spine.* u_ticks.* u_reset.*}]

# A read of an event counter crosses from the decoder to a skid buffer and
# back in one cycle, so the configuration registers stand in the middle of
# the spine, between the four skid buffers, when the aggregator's group has
# left it free. Otherwise they join the decoder.
set west_group {u_decoder.* u_notify.*}
# The decoder's timeout counter loads the TIMEOUT register whenever a word
# is accepted. With that register in the spine the counter's load select
# runs from config_valid at the west end to the register and back within
# the cycle, and becomes the top's worst setup path. The register stands
# with the decoder with its clock gate. Its read crosses to the spine from
# one register to the next.
# Instance names hold a backslash before each bracket.
set west_registers [list {u_registers.timeout*} {u_registers.gen_setting_gate\\\[4\\\].*}]
lappend west_group {*}$west_registers
if {$centre_box ne $spine_box} {
  # The spine's rows are divided. The twelve rows next to the monitors
  # take each monitor's configuration port at its north pins, the twelve next
  # to the remap engine take its port at its south pins, and the registers
  # and the read return stage take the rows between. A port far from its pins drove 120 um of wire from
  # an INVx1 and broke the slew limit.
  lassign $spine_box spine_x1 spine_y1 spine_x2 spine_y2
  set port_rows [expr {12 * 270}]
  set port_width [expr {round($::env(FRR_SKID_WIDTH) * $dbu)}]
  for {set plane 0} {$plane < 4} {incr plane} {
    set box [[$block findInst u_monitor_$plane] getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend held {*}[hold_in_region port_$plane \
      [list [expr {$middle - $port_width / 2}] $spine_y1 [expr {$middle + $port_width / 2}] [expr {$spine_y1 + $port_rows}]] \
      [list "gen_plane*\\\[$plane*.u_config_port.*"]]
  }
  set middle [expr {([$remap_box xMin] + [$remap_box xMax]) / 2}]
  lappend held {*}[hold_in_region remap_port \
    [list [expr {$middle - $port_width / 2}] [expr {$spine_y2 - $port_rows}] [expr {$middle + $port_width / 2}] $spine_y2] \
    {u_remap_config_port.*}]
  lappend held {*}[hold_in_region registers \
    [list $spine_x1 [expr {$spine_y1 + $port_rows}] $spine_x2 [expr {$spine_y2 - $port_rows}]] \
    {u_registers.* return_valid* return_data*} $west_registers]
} else {
  lappend west_group u_registers.*
}

# The configuration decoder and the notification queue sit beside their own
# pins at the west end of the north row.
lappend held {*}[hold_in_region west [list [$core xMin] $north_y1 $west_x2 [$core yMax]] $west_group]
