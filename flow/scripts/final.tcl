set ::clock_tree_built 1
source [file dirname [info script]]/open_corners.tcl

# FILL
# A gap takes filler of the threshold voltage beside it, and with RVT filler
# alone the placer stopped at the first LVT row (DPL-0050), so each listed
# cell comes in every threshold voltage that the design reads.
set fill_cells {}
foreach name $::env(FRR_FILL_CELLS) {
  regsub {_R$} $name {} base
  foreach vt {L R SL} {
    if {[[ord::get_db] findMaster ${base}_$vt] ne "NULL"} {
      lappend fill_cells ${base}_$vt
    }
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# DATABASE, NETLIST AND LAYOUT EXCHANGE
write_db $::env(FRR_OUTPUT_DB)
write_def $::env(FRR_FINAL_DEF)
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL* [$master getName]] || [$master isFiller]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $out_dir/9_final.v

# PARASITICS
# ASAP7 has one set of extraction rules, which both corners take.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/9_final.spef
read_spef -corner slow $out_dir/9_final.spef
read_spef -corner fast $out_dir/9_final.spef

# RESULT
set stage 9_final
source [file dirname [info script]]/stage_report.tcl
report_parasitic_annotation > $out_dir/9_final_annotation.txt
