proc fail {message} {
  puts "FLAT TIMING FAILED: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# RUN SETTINGS
set corner [setting FRR_FLAT_CORNER slow]
set corner_codes {slow SS fast FF}
if {![dict exists $corner_codes $corner]} {
  fail "corner '$corner' is not one of [dict keys $corner_codes]"
}
set code [dict get $corner_codes $corner]
set mode [setting FRR_FLAT_MODE func]
set report_dir [setting FRR_FLAT_REPORTS build/flat/$corner]
set skip_annotation [expr {[setting FRR_FLAT_SKIP_ANNOTATION 0] eq "1"}]
set ideal_clocks [expr {[setting FRR_FLAT_IDEAL_CLOCKS 0] eq "1"}]
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# INPUT FILES
set netlists [list \
  FRR_FLAT_TOP_NETLIST [setting FRR_FLAT_TOP_NETLIST build/frr_top/10_patch.v] \
  FRR_FLAT_MONITOR_NETLIST [setting FRR_FLAT_MONITOR_NETLIST build/plane_monitor/9_final.v] \
  FRR_FLAT_REMAP_NETLIST [setting FRR_FLAT_REMAP_NETLIST build/remap_engine/9_final.v]]
set parasitics [list \
  FRR_FLAT_TOP_SPEF [setting FRR_FLAT_TOP_SPEF build/frr_top/10_patch.spef] \
  FRR_FLAT_MONITOR_SPEF [setting FRR_FLAT_MONITOR_SPEF build/plane_monitor/9_final.spef] \
  FRR_FLAT_REMAP_SPEF [setting FRR_FLAT_REMAP_SPEF build/remap_engine/9_final.spef]]
set sdc_file [setting FRR_FLAT_SDC constraints/frr_top.$mode.sdc]

# The kit's release dates are named, because its fast corner also holds a
# later SIMPLE library of the same cells. The SRAMs have a typical view alone.
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${code}_nldm_211120.lib.gz OA_${vt}_${code}_nldm_211120.lib.gz \
                  SIMPLE_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
                  SEQ_${vt}_${code}_nldm_220123.lib] {
    lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_$name
  }
}
lappend libraries $platform_dir/lib/NLDM/fakeram_256x64.lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib

file mkdir $report_dir
file delete {*}[glob -nocomplain $report_dir/${mode}_*]

set missing {}
foreach path [concat $libraries [dict values $netlists] [list $sdc_file]] {
  if {![file isfile $path] || [file size $path] == 0} {
    lappend missing $path
  }
}
dict for {name path} $parasitics {
  if {(![file isfile $path] || [file size $path] == 0) && !$skip_annotation} {
    lappend missing "$path ($name)"
  }
}
if {[llength $missing] > 0} {
  foreach path $missing {
    puts "missing input: $path"
  }
  fail "inputs missing or empty: [llength $missing]"
}

if {$skip_annotation} {
  puts "########################################################################"
  puts "## FRR_FLAT_SKIP_ANNOTATION=1: PARASITIC ANNOTATION IS NOT CHECKED    ##"
  puts "## Missing SPEF files are not read. These results are for development. ##"
  puts "########################################################################"
}
if {$ideal_clocks} {
  puts "########################################################################"
  puts "## FRR_FLAT_IDEAL_CLOCKS=1: CLOCKS ARE IDEAL, NOT PROPAGATED           ##"
  puts "########################################################################"
}

# LIBRARIES
# The platform's suppression file uses an OpenROAD command, so the
# stand-alone timer suppresses the same message itself.
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}

# NETLISTS
# The partitions are linked from their own netlists, never from their timing
# models, and a module that no netlist defines stops the link.
foreach path [dict values $netlists] {
  read_verilog $path
}
if {![link_design -no_black_boxes frr_top]} {
  fail "frr_top does not link"
}

set partitions {u_monitor_0 plane_monitor u_monitor_1 plane_monitor u_monitor_2 plane_monitor
                u_monitor_3 plane_monitor u_remap remap_engine}
dict for {instance module} $partitions {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] == 0} {
    fail "frr_top has no instance $instance"
  }
  if {[get_property $cell ref_name] ne $module || ![get_property $cell is_hierarchical]} {
    fail "$instance is not linked to the $module netlist"
  }
}

# PARASITICS
set spef_instances [list FRR_FLAT_TOP_SPEF frr_top \
  FRR_FLAT_MONITOR_SPEF {u_monitor_0 u_monitor_1 u_monitor_2 u_monitor_3} \
  FRR_FLAT_REMAP_SPEF {u_remap}]
set spef_read {}
dict for {name instances} $spef_instances {
  set path [dict get $parasitics $name]
  if {![file isfile $path]} {
    puts "NOT READ: $path ($name), no parasitics for $instances"
    continue
  }
  if {$instances eq "frr_top"} {
    read_spef $path
  } else {
    foreach instance $instances {
      read_spef -path $instance $path
    }
  }
  lappend spef_read $path
}

# ANNOTATION CHECK
# A driver whose net has no load, such as an SRAM output bit that the logic
# leaves unused or a clock tree's dummy load with no net on its output, is
# left out of the check, because it times nothing and the
# extractor may write no net for it. Such drivers are counted and listed.
proc has_load {pin} {
  set found 0
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

set annotation_report $report_dir/${mode}_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_report
set annotation_file [open $annotation_report]
set section ""
set unannotated ""
set partial ""
set drivers {}
while {[gets $annotation_file line] >= 0} {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    lappend drivers $name
  } elseif {$section ne "partial"} {
    close $annotation_file
    fail "unexpected line in $annotation_report: $line"
  }
}
close $annotation_file
if {$unannotated eq "" || $partial eq "" || [llength $drivers] != $unannotated} {
  fail "report_parasitic_annotation gave no complete driver counts in $annotation_report"
}

set unloaded "not counted"
if {$skip_annotation} {
  puts "ANNOTATION NOT CHECKED: $unannotated unannotated and $partial partially annotated drivers"
} else {
  set loaded {}
  foreach name $drivers {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [has_load $pin]} {
      lappend loaded $name
    }
  }
  set unloaded [expr {$unannotated - [llength $loaded]}]
  if {[llength $loaded] + $partial > 0} {
    fail "[llength $loaded] unannotated and $partial partially annotated drivers with loads, listed in $annotation_report"
  }
  puts "annotation: every driver with a load is annotated, $unloaded drivers without load are not"
}

# CONSTRAINTS
# The port budgets are measured from the mean arrival of the built clock tree.
# FRR_FLAT_IDEAL_CLOCKS serves netlists without a tree, whose propagated clock
# is one unbuffered net with a slew of several nanoseconds.
set ::clock_tree_built [expr {!$ideal_clocks}]
read_sdc $sdc_file
if {!$ideal_clocks} {
  set_propagated_clock [all_clocks]
}

# REPORTS
set fields {slew cap input_pins fanout}
set boundary_pins [get_pins -of_objects [get_cells [dict keys $partitions]]]

report_checks -path_delay max -group_path_count 20 -fields $fields -digits 1 > $report_dir/${mode}_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields $fields -digits 1 > $report_dir/${mode}_hold.rpt
report_checks -path_delay max -through $boundary_pins -group_path_count 20 -fields $fields -digits 1 \
  > $report_dir/${mode}_boundary_setup.rpt
report_checks -path_delay min -through $boundary_pins -group_path_count 20 -fields $fields -digits 1 \
  > $report_dir/${mode}_boundary_hold.rpt
check_setup -verbose > $report_dir/${mode}_check_setup.rpt

# Worst slack of the paths through each partition instance's pins
proc boundary_slack {pins side} {
  set worst ""
  foreach path [find_timing_paths -through $pins -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "no path" : [format "%.1f ps" $worst]}]
}

set check_file [open $report_dir/${mode}_check_setup.rpt]
set check_warnings {}
while {[gets $check_file line] >= 0} {
  if {[string match Warning* $line]} {
    lappend check_warnings $line
  }
}
close $check_file

# SUMMARY
set summary [open $report_dir/${mode}_summary.txt w]
puts $summary "Flat timing of frr_top, corner $corner ($code libraries), mode $mode"
puts $summary ""
if {$skip_annotation} {
  puts $summary "DEVELOPMENT RUN: parasitic annotation was not checked (FRR_FLAT_SKIP_ANNOTATION=1)."
}
if {$ideal_clocks} {
  puts $summary "DEVELOPMENT RUN: clocks are ideal (FRR_FLAT_IDEAL_CLOCKS=1)."
}
if {$skip_annotation || $ideal_clocks} {
  puts $summary ""
}
puts $summary "Inputs"
dict for {name path} $netlists {
  puts $summary "  netlist    [file normalize $path]"
}
dict for {name path} $parasitics {
  if {$path in $spef_read} {
    puts $summary "  parasitics [file normalize $path] ([dict get $spef_instances $name])"
  } else {
    puts $summary "  parasitics NOT READ: [file normalize $path]"
  }
}
puts $summary "  sdc        [file normalize $sdc_file]"
puts $summary ""
puts $summary "Results (ps)"
puts $summary [format "  setup worst slack     %8.1f" [worst_slack -max]]
puts $summary [format "  setup TNS             %8.1f" [total_negative_slack -max]]
puts $summary [format "  hold worst slack      %8.1f" [worst_slack -min]]
puts $summary [format "  hold TNS              %8.1f" [total_negative_slack -min]]
puts $summary "  unannotated drivers   $unannotated (without load: $unloaded), partially annotated $partial"
puts $summary ""
puts $summary "check_setup"
if {[llength $check_warnings] == 0} {
  puts $summary "  no warnings"
}
foreach line $check_warnings {
  puts $summary "  $line"
}
puts $summary ""
puts $summary "Paths through partition pins, worst slack"
dict for {instance module} $partitions {
  set pins [get_pins -of_objects [get_cells $instance]]
  puts $summary [format "  %-12s setup %-10s hold %s" $instance [boundary_slack $pins max] [boundary_slack $pins min]]
}
puts $summary ""
puts $summary [format "Run time %.0f s, memory %.0f MB" [elapsed_run_time] [expr {[sta::memory_usage] / 1e6}]]
puts $summary ""
puts $summary "Libraries"
foreach library $libraries {
  puts $summary "  $library"
}
close $summary

if {$skip_annotation} {
  puts "FRR_FLAT_SKIP_ANNOTATION=1: PARASITIC ANNOTATION WAS NOT CHECKED"
}
if {$ideal_clocks} {
  puts "FRR_FLAT_IDEAL_CLOCKS=1: CLOCKS WERE IDEAL"
}
puts "flat timing $corner $mode done, reports in $report_dir"
