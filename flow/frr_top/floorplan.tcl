source [file dirname [info script]]/../scripts/open.tcl

# PARTITION SIZES
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no abstract of $name was read"
  }
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
lassign [master_size plane_monitor] monitor_width monitor_height
lassign [master_size remap_engine] remap_width remap_height

# DIE
# The height is the skid strip, the monitor row, the spine, the north row and
# the north strip above it, if there is one. The width is the slot's aspect
# ratio times the height, unless the monitor row with its least channels or
# the remap engine beside the smallest west region is wider.
set margin $::env(FRR_CORE_MARGIN)
set skid_strip $::env(FRR_SKID_STRIP)
set spine_strip $::env(FRR_SPINE_STRIP)
set site_width 0.054
set monitor_row [expr {4 * $monitor_width + 3 * $::env(FRR_CHANNEL)}]
set north_row [expr {$remap_width + $::env(FRR_WEST_REGION)}]
# Each partition's origin is rounded up onto an M5 track below, and the rows
# end on a whole site, which together can take the east monitor past the
# core. The row gets a pitch and a site more.
set row_slack [expr {[[$tech findLayer M5] getPitch] / double($::dbu) + $site_width}]
set core_height [expr {$skid_strip + $monitor_height + $spine_strip + $remap_height + $::env(FRR_NORTH_STRIP)}]
set die_height [expr {$core_height + 2 * $margin}]
set least_width [expr {ceil((max($monitor_row, $north_row) + $row_slack) / $site_width) * $site_width}]
set slot_width [expr {floor(($::env(FRR_ASPECT) * $die_height - 2 * $margin) / $site_width) * $site_width}]
set core_width [expr {max($least_width, $slot_width)}]
set die_width [expr {$core_width + 2 * $margin}]

# The monitors spread over the row, with the channels between them on the
# site grid and at most the specification's 12 um.
set spread [expr {floor(($core_width - $row_slack - 4 * $monitor_width) / 3.0 / $site_width) * $site_width}]
set channel [expr {min(max($::env(FRR_CHANNEL), $spread), $::env(FRR_MAX_CHANNEL))}]

puts [format "FLOORPLAN monitor %.3f x %.3f um, remap engine %.3f x %.3f um, die %.3f x %.3f um (%.0f um2), aspect %.3f" \
  $monitor_width $monitor_height $remap_width $remap_height $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
if {$least_width > $slot_width} {
  puts [format "FLOORPLAN the %s row sets the width, %.3f um beyond %.2f:1" \
    [expr {$north_row > $monitor_row ? "north" : "monitor"}] [expr {$least_width - $slot_width}] $::env(FRR_ASPECT)]
}
puts [format "FLOORPLAN channels %.3f um" $channel]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# PARTITIONS
set core [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]
source $::env(FRR_MACRO_PLACE)

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] isBlock]} {
    set bbox [$inst getBBox]
    puts [format "PARTITION %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
      [microns [$bbox xMin]] [microns [$bbox yMin]]]
  }
}

# PLAIN CHANNELS
# The channels between monitors have no rows and a hard blockage, so that no
# cell, tap or repair buffer is ever placed in them.
set channels {}
for {set plane 0} {$plane < 3} {incr plane} {
  set west [[$block findInst u_monitor_$plane] getBBox]
  set east [[$block findInst u_monitor_[expr {$plane + 1}]] getBBox]
  lappend channels [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
}
foreach box $channels {
  odb::dbBlockage_create $block {*}$box
}

# PINS
source [file dirname [info script]]/../scripts/pins.tcl
source $::env(FRR_PIN_PLAN)

# ROWS AND TAPS
# The row cut reaches half a channel either side of a partition, so the rows
# in a channel are removed as a whole.
set halo_x [expr {$channel / 2.0 + 0.054}]
set halo_y $::env(FRR_PARTITION_HALO)
set tap_master TAPCELL_ASAP7_75t_[string map {SLVT SL LVT L RVT R} [lindex $::env(ASAP7_USE_VT) 0]]
tapcell -distance $::env(FRR_TAP_DISTANCE) \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

write_db $::env(FRR_OUTPUT_DB)
