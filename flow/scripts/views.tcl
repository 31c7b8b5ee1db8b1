set_thread_count $::env(NUM_CORES)

set platform_dir $::env(PLATFORM_DIR)
set level $::env(DESIGN_NAME)
set view_dir $::env(FRR_VIEW_DIR)
set corner $::env(FRR_VIEW_CORNER)
file mkdir $view_dir

source $platform_dir/liberty_suppressions.tcl

# LIBRARIES OF ONE CORNER
# Each timing view is written in a session with its own corner alone, because
# with several corners loaded every view gets the slow clock-to-output.
set corner_codes {slow SS typical TT fast FF}
if {$corner eq "physical"} {
  set code SS
} else {
  set code [dict get $corner_codes $corner]
}
# The kit's release dates are named, because its fast corner also holds a
# later SIMPLE library of the same cells.
foreach vt $::env(ASAP7_USE_VT) {
  foreach lib [list AO_${vt}_${code}_nldm_211120.lib.gz OA_${vt}_${code}_nldm_211120.lib.gz \
                 SIMPLE_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
                 SEQ_${vt}_${code}_nldm_220123.lib] {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$lib
  }
}
# The SRAMs have a typical view alone, which serves every corner.
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}

read_db $::env(FRR_INPUT_DB)
set block [ord::get_db_block]

# PHYSICAL VIEWS
if {$corner eq "physical"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef

  set physical_cells {}
  foreach master [[$block getDataBase] getLibs] {
    foreach cell [$master getMasters] {
      if {[string match TAPCELL* [$cell getName]] || [$cell isFiller] || [$cell isEndCap]} {
        lappend physical_cells [$cell getName]
      }
    }
  }
  write_verilog -remove_cells $physical_cells $view_dir/$level.v
  exit
}

# TIMING CONSTRAINTS
# The model is written from the level's flow constraints without their input
# driving cell, which write_timing_model would otherwise add to every arc, and
# without derates, which write_timing_model leaves out of its arcs. The
# parent derates the model's delay arcs, and the input checks get the
# partition's own derate below.
set sdc_in [open $::env(SDC_FILE)]
set sdc_text [read $sdc_in]
close $sdc_in
set model_sdc $view_dir/${level}_${corner}_model.sdc
set sdc_out [open $model_sdc w]
set derate_early 1.0
set derate_late 1.0
foreach line [split $sdc_text "\n"] {
  regexp {^\s*set_timing_derate\s+-early\s+([0-9.]+)\s*$} $line -> derate_early
  regexp {^\s*set_timing_derate\s+-late\s+([0-9.]+)\s*$} $line -> derate_late
  if {[regexp {^\s*(set_driving_cell|set_timing_derate)\s} $line]} {
    continue
  }
  puts $sdc_out $line
}
close $sdc_out
read_sdc $model_sdc
source $platform_dir/setRC.tcl

# PARASITICS
# A routed partition gives its extracted parasitics, and a placed one its
# placement estimate.
if {[info exists ::env(FRR_VIEW_SPEF)]} {
  read_spef $::env(FRR_VIEW_SPEF)
} else {
  set placed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
      set placed 1
      break
    }
  }
  if {$placed} {
    estimate_parasitics -placement
  }
}

# The clock tree, once built, is in the model. Source latency is the parent's.
set clock_tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    set clock_tree_built 1
    break
  }
}
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib

# INPUT CHECK DERATE
# A setup or hold arc of the model holds the partition's clock insertion, and
# the parent does not derate check arcs. Each input pin's setup arcs therefore
# gain the late derate of the data path behind the pin and the early derate
# of its capture clock, taken on the pin's worst setup path, and its hold arcs
# the early derate of the data and the late derate of the clock on its worst
# hold path.
set check_margin {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach side {max min} type {setup hold} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    if {[llength $ends] == 0 || ![[lindex $ends 0] is_check]} {
      continue
    }
    set path_end [lindex $ends 0]
    set points [get_property $path_end points]
    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set clock [expr {[$path_end target_clk_delay] * 1e12}]
    if {$type eq "setup"} {
      set margin [expr {($derate_late - 1.0) * $data + (1.0 - $derate_early) * $clock}]
    } else {
      set margin [expr {(1.0 - $derate_early) * $data + ($derate_late - 1.0) * $clock}]
    }
    dict set check_margin $name $type $margin
  }
}

set lib_in [open $view_dir/${level}_$corner.lib]
set lib_lines [split [read $lib_in] "\n"]
close $lib_in
set lib_out [open $view_dir/${level}_$corner.lib w]
set pin ""
set type ""
set patched 0
foreach line $lib_lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold)_(rising|falling)\s*;} $line -> type]} {
  } elseif {[regexp {^\s*timing_type\s*:} $line]} {
    set type ""
  } elseif {$type ne "" && [dict exists $check_margin $pin $type]
            && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head numbers tail]} {
    set margin [dict get $check_margin $pin $type]
    set shifted {}
    foreach value [split $numbers ","] {
      lappend shifted [format %.5f [expr {[string trim $value] + $margin}]]
    }
    set line "$head[join $shifted ,]$tail"
    incr patched
  }
  puts $lib_out $line
}
close $lib_out
puts "INPUT CHECK DERATE: [dict size $check_margin] pins, $patched tables"

# PORT REGISTER LATENCY
# The model gives the clock pin its earliest and latest insertion delay, but
# the parent balances its own registers to the port registers behind the
# pins, so their mean insertion delay goes beside the model, in a file of
# its own per corner.
if {$clock_tree_built && $corner in {slow fast}} {
  source [file dirname [info script]]/clock_figures.tcl
  set registers {}
  foreach inst [$block getInsts] {
    if {[clocked_register $inst]} {
      lappend registers [$inst getName]
    }
  }
  lassign [arrival_figures [port_registers] $corner] port_mean port_low port_high
  lassign [arrival_figures $registers $corner] mean low high
  set clock_file [open $view_dir/${level}_$corner.clock w]
  puts $clock_file "# Clock insertion delay of $level at the $corner corner, in ps, written with its timing model"
  puts $clock_file [format "port_registers %.1f mean %.1f least %.1f greatest" $port_mean $port_low $port_high]
  puts $clock_file [format "registers %.1f mean %.1f least %.1f greatest" $mean $low $high]
  close $clock_file
}
