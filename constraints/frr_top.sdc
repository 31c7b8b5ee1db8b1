# The flow reads this file alone, in functional timing with scan_en left free,
# so that the shift paths also get hold repair. The mode files set the period.
if {![info exists clock_period]} {
  set clock_period 840
}

# CLOCK
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs inside the partitions have a typical view alone, which every
# corner uses. They carry 10% each way whenever the top is timed flat with the
# partitions' netlists. Against the partitions' own views no SRAM cell is
# loaded, and the lines are skipped so that no constraint matches nothing.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_128x64}]
if {[llength $sram_cells] > 0} {
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late 1.10 $sram_cells
}

# TIED OUTPUTS OF THE REMAP ENGINE
set tied {}
for {set bit 6} {$bit <= 15} {incr bit} {
  lappend tied "u_remap/response_data\[$bit\]"
}
for {set bit 44} {$bit <= 63} {incr bit} {
  lappend tied "u_remap/response_data\[$bit\]"
}
for {set bit 9} {$bit <= 15} {incr bit} {
  lappend tied "u_remap/status_data\[$bit\]"
}
for {set bit 25} {$bit <= 31} {incr bit} {
  lappend tied "u_remap/config_rdata\[$bit\]"
}
# The engine ties the reserved response bits, the status bits above its
# 9-bit cycle count and the read data above its widest register low, and its
# timing view has no arc to a tied pin.
# Without this the top's ports and registers behind them are unconstrained.
set_case_analysis 0 [get_pins $tied]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# The partitions' views give their pins no transition limit, so repair left
# the nets into them unbuffered (1,429 ps at u_monitor_3/heartbeat_tick in
# top-26). The cells' own 320 ps limit is set on the whole design.
set_max_transition 320 [current_design]

# CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PLANE EVENTS
set inputs [get_ports {event*_valid event*_data*}]
set_input_delay {*}$outside -max [expr {0.40 * $clock_period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports event*_ready]
set_output_delay {*}$outside -max [expr {0.40 * $clock_period}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# TRANSPORT ENGINE
set inputs [get_ports {lookup_valid lookup_data* insert_valid insert_data* response_ready}]
set_input_delay {*}$outside -max [expr {0.45 * $clock_period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {lookup_ready insert_ready response_valid response_data*}]
set_output_delay {*}$outside -max [expr {0.45 * $clock_period}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# CONTROL COMPLEX
set inputs [get_ports {config_valid config_data* notify_ready}]
set_input_delay {*}$outside -max [expr {0.55 * $clock_period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {config_ready notify_valid notify_data*}]
set_output_delay {*}$outside -max [expr {0.55 * $clock_period}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# SCAN
set inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max [expr {0.40 * $clock_period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports scan_out*]
set_output_delay {*}$outside -max [expr {0.40 * $clock_period}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# RESET
# rst_n comes from the board with no clock, and only the first stage of the
# reset synchronizer samples it. Its wire is bounded to the 60% of the cycle
# that the top keeps for an input, and hold is left to the synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {0.60 * $clock_period}]
set_false_path -hold -from [get_ports rst_n]
