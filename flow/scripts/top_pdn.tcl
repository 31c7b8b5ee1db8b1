source [file dirname [info script]]/open.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRIPS OF TOP LOGIC
set core [$block getCoreArea]
set monitor_box [[$block findInst u_monitor_0] getBBox]
set remap_box [[$block findInst u_remap] getBBox]
set skid_centre [expr {([microns [$core yMin]] + [microns [$monitor_box yMin]]) / 2.0}]
set spine_centre [expr {([microns [$monitor_box yMax]] + [microns [$remap_box yMin]]) / 2.0}]

# M8 PAIRS
# A VDD and VSS pair of M8 straps is centred on the skid strip and another on
# the spine, with the fewest equal steps between them that keep each net's
# pitch within the limit. The north strip is as far above the spine as the
# spine is above the skid strip, so the same steps reach it. So every strip
# is fed, and every partition M5 strap gets a via stack from each net at that
# pitch.
set m8_width $::env(FRR_M8_WIDTH)
set m8_step $::env(FRR_M8_PAIR_STEP)
set rise [expr {$spine_centre - $skid_centre}]
set m8_pitch [expr {$rise / ceil($rise / $::env(FRR_M8_MAX_PITCH))}]
set m8_pitch [expr {floor($m8_pitch / 0.004) * 0.004}]
set m8_offset [expr {$skid_centre - [microns [$core yMin]] - $m8_step / 2.0}]
puts [format "GRID M8 pairs centred at %.3f um and every %.3f um above" $skid_centre $m8_pitch]

# STANDARD CELL AND TOP GRID
# Rails and M5 straps follow the top logic and stop at the partitions, whose
# abstracts block M1 to M5. M8 and M9 cross the whole die. Offsets count from
# the core's corner to the strap centre, so the M5 and M9 straps stand at the
# die positions that the pin plan and the bump plan assume.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $::env(FRR_STRAP_WIDTH) \
  -spacing [expr {$::env(FRR_STRAP_PITCH) / 2.0 - $::env(FRR_STRAP_WIDTH)}] \
  -pitch $::env(FRR_STRAP_PITCH) -offset [expr {$::env(FRR_STRAP_OFFSET) - [microns [$core xMin]]}] \
  -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width $m8_width \
  -spacing [expr {$m8_step - $m8_width}] -pitch $m8_pitch -offset $m8_offset \
  -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $::env(FRR_M9_WIDTH) \
  -spacing [expr {$::env(FRR_M9_PITCH) / 2.0 - $::env(FRR_M9_WIDTH)}] \
  -pitch $::env(FRR_M9_PITCH) -offset [expr {$::env(FRR_M9_OFFSET) - [microns [$core xMin]]}] \
  -starts_with POWER

# The stacks from M5 to M8 and the M8 to M9 vias take the cut pitches that the
# DRC deck needs, because pdngen's default arrays put V6 and V8 cuts too close.
# A stack also fills the whole crossing of an M5 strap and an M8 strap on M6,
# 1.57 um tall where M6 may be at most 640 nm (M6.W.2 at every stack of
# top-25), so its cut rows are limited.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch $::env(FRR_STACK_CUT_PITCH) \
  -max_rows $::env(FRR_STACK_MAX_ROWS)
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $::env(FRR_M9_CUT_PITCH)

# PARTITION GRIDS
# The partitions bring their supply on M5 straps, which the top's M8 straps
# join by via stacks wherever they cross.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {plane_monitor remap_engine} \
  -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch $::env(FRR_STACK_CUT_PITCH) \
  -max_rows $::env(FRR_STACK_MAX_ROWS)

pdngen

write_db $::env(FRR_OUTPUT_DB)

# VIA STACKS ON THE PARTITIONS
# The partitions' own IR runs are fed at these points, so each stack's centre
# is listed in the partition's coordinates.
set stacks [open $out_dir/3_pdn_stacks.txt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] || [$shape getTechVia] ne "NULL" || ![string match VIA56* [[$shape getBlockVia] getName]]} {
          continue
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          lappend points [format "%.3f %.3f" [microns [expr {$x - [$box xMin]}]] [microns [expr {$y - [$box yMin]}]]]
        }
      }
    }
    if {$points eq {}} {
      error "no via stack of $net_name lands on [$inst getName]"
    }
    puts [format "GRID %s %s %d via stacks" [$inst getName] $net_name [llength $points]]
    foreach point [lsort -unique $points] {
      puts $stacks "[$inst getName] $net_name $point"
    }
  }
}
close $stacks
