# REGISTERS AND PORT REGISTERS
# A port register is one whose D pin an input port reaches through gates, or
# whose output reaches an output port through gates. The clock and scan_en
# are left out. Sign-off counts the scan chains' ends as port registers in
# every mode: the last register of a chain drives its scan_out port through
# buffers alone, and the first takes its scan_in port at its SI pin. Left
# out here, the chain ends are not balanced and can stand further from the
# register mean than sign-off's limit of 42 ps.
proc clocked_register {inst} {
  return [regexp {^(SDFH|DFFH|DHL|DLL)} [[$inst getMaster] getName]]
}

proc stops_search {inst} {
  set master [$inst getMaster]
  return [expr {[clocked_register $inst] || [$master isBlock] || [string match ICG* [$master getName]]}]
}

proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {clk scan_en}} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set todo [list [$bterm getNet]]
    set seen {}
    while {[llength $todo] > 0} {
      set net [lindex $todo end]
      set todo [lrange $todo 0 end-1]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[clocked_register $inst]} {
          if {!$forward || [[$iterm getMTerm] getName] in {D SI}} {
            dict set found [$inst getName] 1
          }
          continue
        }
        if {[stops_search $inst]} {
          continue
        }
        foreach next [$inst getITerms] {
          if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} {
            lappend todo [$next getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Mean, least and greatest clock arrival of a list of instances, late at
# the slow corner (the latest arrival of all corners) or early at the fast
# one (the earliest)
proc arrival_figures {names corner} {
  set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
  set values {}
  foreach name $names {
    lappend values [get_property [get_pins $name/CLK] $property]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
