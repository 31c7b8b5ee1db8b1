# STRAY CLOCK SINKS
# The tree builder's clusters keep to their diameter only while sinks are
# dense. In the remap engine the ungated registers of a bank stand a few at a
# time in the tall register boxes beside the banks. The tree builder can hang
# them on leaves far from their buffers or on an upper tree net, and after
# the first global route these sinks then read clock slew far over the
# limit of 60 ps at the typical corner.
#
# A register or clock gate further than FRR_LEAF_REACH (Manhattan, um) from
# the buffer that drives it is a stray. Strays are grouped by the net that
# will feed them, at most FRR_CLUSTER_SIZE sinks within FRR_LEAF_REACH of the
# group's first sink, and each group gets a tree buffer of its own at its
# centre. A stray on a leaf (a net that drives no other buffer) is fed from
# the net that feeds its leaf's buffer, so that it keeps its depth in the
# tree; a stray on an upper net is fed from that net, so that it gets the one
# buffer stage that its neighbours on that net have below them.
proc leaf_repair_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc leaf_repair_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match CLKBUF* $master]}]
}

proc leaf_repair_sink {iterm} {
  set mterm [$iterm getMTerm]
  if {$mterm eq "NULL" || [$mterm getName] ne "CLK"} {
    return 0
  }
  return [regexp {^(SDFH|DFFH|DHL|DLL|ICG)} [[[$iterm getInst] getMaster] getName]]
}

set leaf_reach [expr {round($::env(FRR_LEAF_REACH) * $dbu)}]
set leaf_group_size $::env(FRR_CLUSTER_SIZE)
# feed net name -> list of {iterm x y}
set strays [dict create]
set stray_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver_iterm [leaf_repair_driver $net]
  if {$driver_iterm eq "NULL"} {
    continue
  }
  set driver [$driver_iterm getInst]
  if {![leaf_repair_is_buffer $driver]} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set upper 0
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[leaf_repair_is_buffer [$iterm getInst]] && [[$iterm getInst] getName] ne [$driver getName]} {
      if {![string match clkload* [[$iterm getInst] getName]]} {
        set upper 1
      }
      continue
    }
    if {![leaf_repair_sink $iterm]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach} {
      lappend far [list $iterm $x $y]
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  if {$upper} {
    set feed $net
  } else {
    set feed [[$driver findITerm A] getNet]
  }
  foreach entry $far {
    dict lappend strays [$feed getName] $entry
    incr stray_count
  }
}

set leaf_master [[ord::get_db] findMaster $::env(FRR_CLOCK_BUFFER)]
set leaf_groups 0
dict for {feed_name entries} $strays {
  set feed [$block findNet $feed_name]
  set groups {}
  foreach entry [lsort -integer -index 1 $entries] {
    lassign $entry iterm x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      lassign [lindex $group 0] first first_x first_y
      if {[llength $group] < $leaf_group_size && abs($x - $first_x) + abs($y - $first_y) <= $leaf_reach} {
        lset groups $index [linsert $group end $entry]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $entry]
    }
  }
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry iterm x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $leaf_master "leaf_repair_buffer_$leaf_groups"]
    set leaf [odb::dbNet_create $block "leaf_repair_$leaf_groups"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $leaf
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    place_at $buffer [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    incr leaf_groups
  }
}
puts [format "CTS %d clock sinks beyond %.1f um of their buffers, on %d new leaves" \
  $stray_count $::env(FRR_LEAF_REACH) $leaf_groups]
