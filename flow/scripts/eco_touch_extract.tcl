# Extraction for the touch stage, in a session of its own, since extraction
# drops the router's patches from the database (see eco_touch.tcl). This
# session writes the SPEF and no database.
source [file dirname [info script]]/open.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/8_touch_routed.spef
