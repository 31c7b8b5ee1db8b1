set_thread_count $::env(NUM_CORES)

set platform_dir $::env(PLATFORM_DIR)
set out_dir $::env(FRR_OUT)

source $platform_dir/liberty_suppressions.tcl

# LIBRARIES OF BOTH CORNERS
# From the clock tree on, setup is repaired at the slow corner and hold at the
# fast one. The kit's release dates are named, because its fast corner also
# holds a later SIMPLE library of the same cells. The SRAMs have a typical
# view alone, which both corners read.
if {[info exists ::env(FRR_FAST_LIBS)]} {
  set corner_libs [dict create slow $::env(ADDITIONAL_LIBS) fast $::env(FRR_FAST_LIBS)]
} else {
  set corner_libs [dict create slow $::env(ADDITIONAL_LIBS) fast $::env(ADDITIONAL_LIBS)]
}
define_corners slow fast
foreach {corner code} {slow SS fast FF} {
  foreach vt $::env(ASAP7_USE_VT) {
    foreach lib [list AO_${vt}_${code}_nldm_211120.lib.gz OA_${vt}_${code}_nldm_211120.lib.gz \
                   SIMPLE_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
                   SEQ_${vt}_${code}_nldm_220123.lib] {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_$lib
    }
  }
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# DATABASE AND CONSTRAINTS
# A stage after the tree sets ::clock_tree_built first, so that the port
# budgets count from the registers' mean clock arrival. The register nearest
# the mean is chosen as the constraints are read, so the wires are estimated
# first, as sign-off reads its parasitics first.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
read_db $::env(FRR_INPUT_DB)
source $platform_dir/setRC.tcl
if {$::clock_tree_built} {
  estimate_parasitics -placement
}
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SCAN ENABLE
# Four cycles for setup from scan_en, for the reason given in open.tcl.
set_multicycle_path -setup 4 -from [get_ports $::env(FRR_SCAN_ENABLE)]
set_multicycle_path -hold 3 -from [get_ports $::env(FRR_SCAN_ENABLE)]
set_dont_use $::env(FRR_DONT_USE_CELLS)

# Legalization may move a cell this far, in micrometres across and up.
set displacement $::env(FRR_MAX_DISPLACEMENT)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
