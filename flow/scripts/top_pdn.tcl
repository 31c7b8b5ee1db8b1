source [file dirname [info script]]/open.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ROWS OF THE DIE
# Partition rows and the strips of top logic between them, south to north
set core [$block getCoreArea]
set core_x1 [microns [$core xMin]]
set core_y1 [microns [$core yMin]]
set core_y2 [microns [$core yMax]]
set die_width [microns [[$block getDieArea] xMax]]
set die_height [microns [[$block getDieArea] yMax]]
set partition_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[dict exists $partition_rows $master]} {
    lassign [dict get $partition_rows $master] y1 y2
    dict set partition_rows $master [list [expr {min($y1, [microns [$box yMin]])}] [expr {max($y2, [microns [$box yMax]])}]]
  } else {
    dict set partition_rows $master [list [microns [$box yMin]] [microns [$box yMax]]]
  }
}
set edges [list $core_y1]
foreach row [lsort -real -index 1 [lmap {name span} $partition_rows {list $name {*}$span}]] {
  lassign $row name y1 y2
  lappend edges $y1 $y2
}
lappend edges $core_y2

# M8 PAIRS OVER THE PARTITIONS
# A macro's supply current runs along the partition's M5 straps to the top's
# via stacks, and the drop midway between two stacks of a net is j r p^2 / 8
# for a load j per micrometre on a strap of resistance r per micrometre and
# stacks p apart. The load is the heaviest macro's current over its height,
# shared by the fewest straps of one net that cross such a macro. Each row
# gets the fewest pairs whose pitch keeps that drop within the strap's share,
# spread so that the outer straps of both nets stand half a pitch from the
# partition's edges, where the straps end. The count is odd, so that the
# middle pair lies across the middle of the straps, where the top's IR run
# draws a partition's current (at the middle and the ends of each of its pin
# shapes). pdngen takes a pair's whole width above its offset, so a pair
# stands at least half a step and a strap width inside the row.
set m8_width $::env(FRR_M8_WIDTH)
set m8_step $::env(FRR_M8_PAIR_STEP)
set supply $::env(FRR_SUPPLY)
set strap_resistance [expr {$::env(FRR_M5_SHEET) / $::env(FRR_STRAP_WIDTH)}]
set strap_drop [expr {$::env(FRR_STRAP_DROP) / 100.0 * $supply}]
set pairs {}
foreach {name power height straps} $::env(FRR_STRAP_LOADS) {
  if {![dict exists $partition_rows $name]} {
    error "the strap load names $name, which is not placed"
  }
  lassign [dict get $partition_rows $name] y1 y2
  set load [expr {$power * 1e-3 / $supply / $height / $straps}]
  set most [expr {sqrt(8.0 * $strap_drop / ($load * $strap_resistance))}]
  set count [expr {int(ceil(($y2 - $y1 + $m8_step) / $most))}]
  set count [expr {$count + 1 - $count % 2}]
  set edge [expr {max((($y2 - $y1 + $m8_step) / $count - $m8_step) / 2.0, $m8_step / 2.0 + $m8_width)}]
  set pitch [expr {floor(($y2 - $y1 - 2.0 * $edge) / ($count - 1) / 0.004) * 0.004}]
  set first [expr {$y1 + $edge}]
  for {set index 0} {$index < $count} {incr index} {
    lappend pairs [expr {$first + $index * $pitch}]
  }
  puts [format "GRID %s %d M8 pairs every %.3f um from y = %.3f, load %.3f mA/um, strap drop %.2f mV (at most %.3f um for %.2f mV)" \
    $name $count $pitch $first [expr {$load * 1e3}] [expr {1e3 * $load * $strap_resistance * $pitch * $pitch / 8.0}] \
    $most [expr {$strap_drop * 1e3}]]
}

# M8 PAIRS OVER THE STRIPS
# One pair is centred on each strip of top logic between and beside the rows.
foreach {y1 y2} $edges {
  if {$y2 - $y1 >= $m8_step + $m8_width} {
    lappend pairs [expr {($y1 + $y2) / 2.0}]
    puts [format "GRID strip %.3f to %.3f um, M8 pair centred at %.3f" $y1 $y2 [expr {($y1 + $y2) / 2.0}]]
  }
}

# BUMPS
# The bump array stands on the package's pitches, VDD and VSS in alternate
# columns, centred on the die. Rows are added until no point of the die lies
# farther from a row than half the row pitch, and columns as long as the outer
# pads stay on the die.
set column_pitch $::env(FRR_BUMP_COLUMN_PITCH)
set row_pitch $::env(FRR_BUMP_ROW_PITCH)
set pad $::env(FRR_BUMP_PAD)
set row_count [expr {int(ceil($die_height / $row_pitch))}]
set column_count [expr {int(floor(($die_width - $pad) / $column_pitch)) + 1}]
set row_y1 [expr {($die_height - ($row_count - 1) * $row_pitch) / 2.0}]
set column_x1 [expr {($die_width - ($column_count - 1) * $column_pitch) / 2.0}]
puts [format "GRID bumps in %d rows from y = %.3f and %d columns from x = %.3f um" \
  $row_count $row_y1 $column_count $column_x1]

# M9 STRAPS
# Each bump column has straps of its own net under its pad, which the bump
# feeds across the pad.
set m9_width $::env(FRR_M9_WIDTH)
set m9_straps $::env(FRR_M9_STRAPS)
set m9_step [expr {($pad - $m9_width) / max(1, $m9_straps - 1)}]
set m9_offsets {}
for {set index 0} {$index < $m9_straps} {incr index} {
  lappend m9_offsets [expr {$m9_straps == 1 ? 0.0 : -($pad - $m9_width) / 2.0 + $index * $m9_step}]
}

# STANDARD CELL AND TOP GRID
# Rails and M5 straps follow the top logic and stop at the partitions, whose
# abstracts block M1 to M5. M8 and M9 cross the whole die. Offsets count from
# the core's corner to the strap centre, so the M5 straps stand at the die
# positions that the pin plan assumes.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $::env(FRR_STRAP_WIDTH) \
  -spacing [expr {$::env(FRR_STRAP_PITCH) / 2.0 - $::env(FRR_STRAP_WIDTH)}] \
  -pitch $::env(FRR_STRAP_PITCH) -offset [expr {$::env(FRR_STRAP_OFFSET) - $core_x1}] \
  -starts_with POWER
foreach centre [lsort -real $pairs] {
  add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_step - $m8_width}] \
    -pitch [expr {2 * $m8_step}] -offset [expr {$centre - $m8_step / 2.0 - $core_y1}] -number_of_straps 1 \
    -starts_with POWER
}
foreach net {VDD VSS} first {0 1} {
  set count [expr {($column_count - $first + 1) / 2}]
  foreach offset $m9_offsets {
    add_pdn_stripe -grid top -layer M9 -width $m9_width -nets $net -pitch [expr {2 * $column_pitch}] \
      -offset [expr {$column_x1 + $first * $column_pitch + $offset - $core_x1}] -number_of_straps $count
  }
}

# The stacks from M5 to M8 and the M8 to M9 vias take the cut pitches that the
# DRC deck needs, because pdngen's default arrays put V6 and V8 cuts too close.
# A stack also fills the whole crossing of an M5 strap and an M8 strap on M6,
# 1.57 um tall where M6 may be at most 640 nm (M6.W.2), so its cut rows are
# limited.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch $::env(FRR_STACK_CUT_PITCH) \
  -max_rows $::env(FRR_STACK_MAX_ROWS)
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $::env(FRR_M9_CUT_PITCH)

# PARTITION GRIDS
# The partitions bring their supply on M5 straps, which the top's M8 straps
# join by via stacks wherever they cross.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [dict keys $partition_rows] \
  -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch $::env(FRR_STACK_CUT_PITCH) \
  -max_rows $::env(FRR_STACK_MAX_ROWS)

pdngen

write_db $::env(FRR_OUTPUT_DB)

# BUMP FEEDS
# A bump feeds each M9 strap under its pad at three points, its centre and
# 6 um either side, for the sign-off's IR run of the top.
set feeds [open $out_dir/3_pdn_bumps.txt w]
for {set column 0} {$column < $column_count} {incr column} {
  set net [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
  set x [expr {$column_x1 + $column * $column_pitch}]
  for {set row 0} {$row < $row_count} {incr row} {
    set y [expr {$row_y1 + $row * $row_pitch}]
    foreach offset $m9_offsets {
      foreach step {-6.0 0.0 6.0} {
        puts $feeds [format "%s M9 %.3f %.3f" $net [expr {$x + $offset}] [expr {$y + $step}]]
      }
    }
  }
}
close $feeds

# VIA STACKS ON THE PARTITIONS
# The partitions' own IR runs are fed at these points, so each stack's centre
# is listed in the partition's coordinates. Every point must lie on an M5 pin
# shape of its own net in the partition's abstract, and every strap of the
# abstract that is taller than an M8 pair must take a stack.
proc strap_shapes {master net_name} {
  set shapes {}
  set mterm [$master findMTerm $net_name]
  if {$mterm eq "NULL"} {
    error "[$master getName] has no $net_name pin"
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M5"} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

set stacks [open $out_dir/3_pdn_stacks.txt w]
set least_strap [expr {round(($m8_step + $m8_width) * $dbu)}]
set core_margin [expr {round($::env(FRR_CORE_MARGIN) * $dbu)}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    error "[$inst getName] stands [$inst getOrient], and its abstract's shapes are read as R0"
  }
  set box [$inst getBBox]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  foreach net_name {VDD VSS} {
    set shapes [strap_shapes [$inst getMaster] $net_name]
    set fed [lrepeat [llength $shapes] 0]
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] || [$shape getTechVia] ne "NULL" || ![string match VIA56* [[$shape getBlockVia] getName]]} {
          continue
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
          continue
        }
        # A top strap that passes along a partition's side can take its stack
        # inside the partition's margin, where the partition has no strap.
        if {$x < [$box xMin] + $core_margin || $x > [$box xMax] - $core_margin} {
          continue
        }
        set local_x [expr {$x - $origin_x}]
        set local_y [expr {$y - $origin_y}]
        set on_strap 0
        set index 0
        foreach strap $shapes {
          lassign $strap x1 y1 x2 y2
          if {$local_x >= $x1 && $local_x <= $x2 && $local_y >= $y1 && $local_y <= $y2} {
            set on_strap 1
            lset fed $index 1
          }
          incr index
        }
        if {!$on_strap} {
          error [format "a %s via stack at (%.3f, %.3f) on %s lies on no M5 strap of %s" \
            $net_name [microns $local_x] [microns $local_y] [$inst getName] $net_name]
        }
        lappend points [format "%.3f %.3f" [microns $local_x] [microns $local_y]]
      }
    }
    set unfed 0
    foreach strap $shapes flag $fed {
      lassign $strap x1 y1 x2 y2
      if {!$flag && $y2 - $y1 >= $least_strap} {
        puts [format "GRID %s %s strap at x = %.3f um, y = %.3f to %.3f um, takes no via stack" \
          [$inst getName] $net_name [microns [expr {($x1 + $x2) / 2}]] [microns $y1] [microns $y2]]
        incr unfed
      }
    }
    if {$points eq {} || $unfed > 0} {
      error "$unfed M5 straps of $net_name on [$inst getName] take no via stack"
    }
    set points [lsort -unique $points]
    set rows [lsort -unique -real [lmap point $points {lindex $point 1}]]
    puts [format "GRID %s %s %d via stacks in rows at y = %s" [$inst getName] $net_name [llength $points] [join $rows {, }]]
    foreach point $points {
      puts $stacks "[$inst getName] $net_name $point"
    }
  }
}
close $stacks
