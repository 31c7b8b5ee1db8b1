# MACRO STRAPS
# The core's M5 straps stand every step of half the strap pitch, VDD and VSS
# in turn. Around the SRAM macros that leaves two kinds of long feed. A
# register file (8.36 um) is crossed by one strap of a net, so its whole
# current runs along its supply bars into that one strap. The rows beside a
# macro start at its halo, and their rails can run 7 um from the row's end
# to the first strap of a net, so a cell at the row's end sees a large drop
# on VDD.
#
# More straps go at the thirds of the step, VDD and VSS alternating every
# 1.67 um with the core's own straps among them, so an added strap never
# meets one of the other net. Over a macro with fewer than two straps of a
# net, every third of that net is added. Beside each side of a macro, the
# first third of a net within the band is added unless a strap of that net
# already stands in the band. The band is wide enough to hold a third of
# each net.
proc macro_strap_positions {block} {
  set offset $::env(FRR_STRAP_OFFSET)
  set step [expr {$::env(FRR_STRAP_PITCH) / 2.0}]
  set third [expr {$step / 3.0}]
  set edge [expr {0.048 + $::env(FRR_STRAP_WIDTH) / 2.0}]
  set band [expr {2.0 * $third + 0.1}]
  set halo $::env(FRR_MACRO_HALO)
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_low [expr {double([$core xMin]) / $dbu + $edge}]
  set core_high [expr {double([$core xMax]) / $dbu - $edge}]

  set added [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fake* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set left [expr {double([$box xMin]) / $dbu}]
    set right [expr {double([$box xMax]) / $dbu}]

    # Over the macro
    set ranges [list [list [expr {$left + $edge}] [expr {$right - $edge}] all]]
    # Beside it, nearest slot first
    lappend ranges [list [expr {$left - $halo - $band}] [expr {$left - $halo}] last]
    lappend ranges [list [expr {$right + $halo}] [expr {$right + $halo + $band}] first]

    foreach range $ranges {
      lassign $range low high pick
      set low [expr {max($low, $core_low)}]
      set high [expr {min($high, $core_high)}]
      if {$low > $high} {
        continue
      }
      set first [expr {int(ceil(($low - $offset) / $third - 1e-6))}]
      set last [expr {int(floor(($high - $offset) / $third + 1e-6))}]
      foreach net {VDD VSS} parity {0 1} {
        set core_straps 0
        set slots {}
        for {set slot $first} {$slot <= $last} {incr slot} {
          if {$slot % 2 != $parity} {
            continue
          }
          if {$slot % 3 == 0} {
            incr core_straps
          } else {
            lappend slots $slot
          }
        }
        set needed [expr {$pick eq "all" ? 2 : 1}]
        if {$core_straps >= $needed || [llength $slots] == 0} {
          continue
        }
        switch $pick {
          all {}
          first {set slots [lrange $slots 0 0]}
          last {set slots [lrange $slots end end]}
        }
        foreach slot $slots {
          dict set added [format %.3f [expr {$offset + $slot * $third}]] $net
        }
      }
    }
  }
  return $added
}
