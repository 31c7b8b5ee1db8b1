set ::clock_tree_built 1
source [file dirname [info script]]/open_corners.tcl

# LAST VIOLATIONS ON THE ROUTED DATABASE, BY THRESHOLD VOLTAGE
# The ECO stage before this one routes every signal net again, and from one
# such route to the next the monitor's worst endpoints move by several ps.
# Routing only the nets that a repair changes, with every other wire kept,
# does not converge in the partitions, because the rerouted nets find no
# room among the kept wires. This stage therefore changes only the threshold
# voltage of cells. The platform's R, L and SL views of a cell differ only in
# their implant layers, so each wire stays as it is and nothing is placed or
# routed again.

# EXTRACTED WIRES
# Extraction drops the router's patches from the database, so a database
# written in the session that extracted lacks them and fails the sign-off's
# routing check (Min_Area on M2, corner spacing on M3). eco_touch_extract.tcl
# extracts in a session of its own, and this one reads its SPEF.
read_spef -corner slow $out_dir/8_touch_routed.spef
read_spef -corner fast $out_dir/8_touch_routed.spef
set stage 8_touch_routed
source [file dirname [info script]]/stage_report.tcl

set setup_target $::env(FRR_SETUP_MARGIN)
set hold_target $::env(FRR_HOLD_MARGIN)

# The view of the same cell at another threshold voltage, or "" if the
# platform has none.
proc vt_master {inst suffix} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base vt]} {
    return ""
  }
  set master [[ord::get_db] findMaster $base$suffix]
  return [expr {$master eq "NULL" ? "" : $master}]
}
proc vt_of {inst} {
  regexp {_(R|L|SL)$} [[$inst getMaster] getName] -> vt
  return $vt
}
proc swap_to {inst master} {
  set old [$inst getMaster]
  replace_cell [$inst getName] [$master getName]
  return $old
}
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}
proc worst_hold {inst} {
  set worst inf
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set worst [expr {min($worst, [get_property $pin slack_min])}]
  }
  return $worst
}

# One pass of swaps to the view vt over the cells of each path, in path
# order, until the endpoint meets its target (done); a swap that breaks the
# other check (keep) is taken back.
proc swap_pass {entries vt done keep} {
  set count 0
  foreach entry $entries {
    lassign $entry endpoint cells
    foreach inst $cells {
      if {[apply $done $endpoint]} {
        break
      }
      if {[vt_of $inst] eq $vt || [vt_master $inst $vt] eq ""} {
        continue
      }
      set old [swap_to $inst [vt_master $inst $vt]]
      if {[apply $keep $endpoint $inst]} {
        incr count
      } else {
        replace_cell [$inst getName] [$old getName]
      }
    }
  }
  return $count
}

# CLOCK LEAVES OF EARLY PORT REGISTERS
# Sign-off holds every port register within 42 ps of the register mean. The
# global route stage moves a port register more than FRR_PORT_SKEW_TOLERANCE
# from the mean to another leaf of its own branch, but a scan chain's end on
# a gated branch that comes early throughout has no later leaf to go to. The
# clock buffers above such a register, from its leaf up to its gate, then go
# one by one to a slower view, L and then R, which keeps every wire, as long
# as no register below the buffer comes more than the tolerance after the
# mean, the worst hold slack at those registers stays met or no worse than
# before, and their worst setup slack stays above the block's worst. The
# flow's margins are not asked here, because a leaf that needs the swap can
# have its hold met but under the margin, and the swap takes a little more
# of it. Setup is held to the block's worst and not to the branch's own,
# since a late launch is what the swap makes and takes some of the branch's
# setup slack. No register is sped up here, since the clock buffers are SL
# already.
source [file dirname [info script]]/clock_figures.tcl
set tolerance $::env(FRR_PORT_SKEW_TOLERANCE)
set register_names {}
foreach inst [$block getInsts] {
  if {[clocked_register $inst]} {
    lappend register_names [$inst getName]
  }
}
proc register_means {} {
  lassign [arrival_figures $::register_names slow] slow
  lassign [arrival_figures $::register_names fast] fast
  return [list $slow $fast]
}
# Arrival of a register's clock from the mean, late at the slow corner and
# early at the fast one
proc from_mean {name means} {
  lassign $means slow fast
  lassign [arrival_figures [list $name] slow] late
  lassign [arrival_figures [list $name] fast] early
  return [list [expr {$late - $slow}] [expr {$early - $fast}]]
}
proc leaf_slacks {registers} {
  set setup inf
  set hold inf
  foreach name $registers {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      set setup [expr {min($setup, [get_property $pin slack_max])}]
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
  }
  return [list $setup $hold]
}
# The clock buffers above a register, from its leaf up to its gate or port
proc clock_buffers {name} {
  set buffers {}
  set net [[[$::block findInst $name] findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $buffers
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
}
# The registers that a clock buffer drives, through other buffers
proc registers_below {buffer} {
  set found {}
  set todo [list [[$buffer findITerm Y] getNet]]
  while {[llength $todo] > 0} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[clocked_register $inst]} {
        lappend found [$inst getName]
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend todo [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}
set slower_leaves 0
foreach name [port_registers] {
  set means [register_means]
  lassign [from_mean $name $means] late early
  foreach buffer [clock_buffers $name] {
    if {min($late, $early) >= -$tolerance} {
      break
    }
    set below [registers_below $buffer]
    lassign [leaf_slacks $below] setup_before hold_before
    set block_setup [sta::worst_slack -max -corner slow]
    set views [lrange {SL L R} [expr {[lsearch {SL L R} [vt_of $buffer]] + 1}] end]
    foreach vt $views {
      if {[vt_master $buffer $vt] eq ""} {
        break
      }
      set old [swap_to $buffer [vt_master $buffer $vt]]
      set means [register_means]
      set late_worst -inf
      foreach sink $below {
        lassign [from_mean $sink $means] sink_late sink_early
        set late_worst [expr {max($late_worst, $sink_late, $sink_early)}]
      }
      lassign [leaf_slacks $below] setup_after hold_after
      if {$late_worst > $tolerance
          || $setup_after < min($setup_before, $block_setup, 0)
          || $hold_after < min($hold_before, 0)} {
        replace_cell [$buffer getName] [$old getName]
        puts [format "TOUCH clock buffer %s to %s taken back: a register below %+.1f ps from the mean, setup %.1f ps (%.1f before), hold %.1f ps (%.1f before)" \
          [$buffer getName] $vt $late_worst $setup_after $setup_before $hold_after $hold_before]
        break
      }
      incr slower_leaves
      lassign [from_mean $name $means] late early
      puts [format "TOUCH clock buffer %s to %s (%d registers below): %s at %+.1f ps (slow) and %+.1f ps (fast) from the register mean" \
        [$buffer getName] $vt [llength $below] $name $late $early]
      if {min($late, $early) >= -$tolerance} {
        break
      }
    }
  }
}
puts "TOUCH $slower_leaves clock buffer swaps for early port registers"

# SETUP
# Each cell on a path under the margin goes to SL, the fastest view, unless
# that takes the hold through it under the hold margin. Paths go stale with
# the first edit, so their endpoints and cells are taken first, one path for
# each of the worst FRR_TOUCH_PATHS endpoints. Paths that end at an output
# port are left out.
set setup_paths {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count $::env(FRR_TOUCH_PATHS) -slack_max $setup_target] {
  set endpoint [get_full_name [get_property $path endpoint]]
  if {[llength [get_ports -quiet $endpoint]] == 0} {
    lappend setup_paths [list $endpoint [path_cells $path]]
  }
}
set faster [swap_pass $setup_paths SL \
  {{endpoint} {expr {[get_property [get_pins $endpoint] slack_max] >= $::setup_target}}} \
  {{endpoint inst} {expr {[worst_hold $inst] >= $::hold_target}}}]

# HOLD AT INPUT PORTS
# Each cell between an input port and its first register that is short of
# hold at the fast corner goes to R, the slowest view, while the register's
# setup at the slow corner keeps the margin.
set hold_paths {}
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -slack_max $hold_target] {
  set start [get_full_name [get_property $path startpoint]]
  if {[llength [get_ports -quiet $start]] > 0} {
    lappend hold_paths [list [get_full_name [get_property $path endpoint]] [path_cells $path]]
  }
}
set slower [swap_pass $hold_paths R \
  {{endpoint} {expr {[get_property [get_pins $endpoint] slack_min] >= $::hold_target}}} \
  {{endpoint inst} {expr {[get_property [get_pins $endpoint] slack_max] >= $::setup_target}}}]
puts "TOUCH $faster cells to SL on setup paths, $slower cells to R on input port hold paths"

write_db $::env(FRR_OUTPUT_DB)
