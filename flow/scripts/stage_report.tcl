set report_file $out_dir/${stage}_report.txt
set report [open $report_file w]

# AREA AND CELLS
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set counts [dict create cells 0 flops 0 LVT 0 RVT 0 SLVT 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller] || [string match TAPCELL* $name]} {
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  switch -glob $name {
    *_ASAP7_75t_L {dict incr counts LVT}
    *_ASAP7_75t_R {dict incr counts RVT}
    *_ASAP7_75t_SL {dict incr counts SLVT}
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    dict incr counts flops
  }
}
puts $report [format "utilization     %.1f%% cells and macros over the core" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "cells           %d (%.1f um2), %d flops" [dict get $counts cells] $cell_area [dict get $counts flops]]
foreach vt {LVT RVT SLVT} {
  puts $report [format "%-15s %.1f%%" $vt [expr {100.0 * [dict get $counts $vt] / [dict get $counts cells]}]]
}

# TIMING
# Setup is read at the slow corner and hold at the fast one.
puts $report [format "setup WNS       %.1f ps (slow)" [sta::worst_slack -max -corner slow]]
puts $report [format "setup TNS       %.1f ps (slow)" [sta::total_negative_slack -max -corner slow]]
puts $report [format "hold WNS        %.1f ps (fast)" [sta::worst_slack -min -corner fast]]
puts $report [format "hold TNS        %.1f ps (fast)" [sta::total_negative_slack -min -corner fast]]
puts $report [format "hold WNS        %.1f ps (slow)" [sta::worst_slack -min -corner slow]]
close $report

report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $out_dir/${stage}_paths.txt
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $out_dir/${stage}_paths.txt
report_clock_skew -digits 1 >> $out_dir/${stage}_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/${stage}_electrical.txt
puts [exec cat $report_file]
