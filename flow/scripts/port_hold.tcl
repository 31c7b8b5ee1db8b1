# HOLD AT INPUT PORTS
# Each register behind an input port that is short of hold at the fast
# corner gets delay cells in series at its own D pin while its hold falls
# short and its setup slack can pay for one more, so that no delay sits on a
# net that other endpoints share. An HB1xp67 there takes more setup at the
# slow corner than it gives hold at the fast one. Cells and nets take
# different names, because Yosys refuses a netlist in which a cell drives a
# wire of its own name.
# Returns the number of cells put in.
proc port_hold_cells {hold_target setup_cost} {
  set port_buffers 0
  set port_cell HB1xp67_ASAP7_75t_R
  # Paths go stale with the first edit, so their endpoints are taken first.
  # A partition's pin takes no cell, and neither does a net that the level
  # holds as it is (the top's ports on the remap engine's pins).
  set port_endpoints {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -slack_max $hold_target] {
    set start [get_full_name [get_property $path startpoint]]
    if {[llength [get_ports -quiet $start]] == 0} {
      continue
    }
    set endpoint [get_property $path endpoint]
    if {[catch {sta::sta_to_db_pin $endpoint} iterm] || $iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] isBlock]
        || ([$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch])} {
      continue
    }
    lappend port_endpoints [get_full_name $endpoint]
  }
  foreach pin $port_endpoints {
    while {[get_property [get_pins $pin] slack_min] < $hold_target
           && [get_property [get_pins $pin] slack_max] >= $setup_cost} {
      insert_buffer -buffer_cell $port_cell -load_pins [get_pins $pin] -buffer_name port_hold -net_name port_hold_net
      incr port_buffers
    }
  }
  return $port_buffers
}
