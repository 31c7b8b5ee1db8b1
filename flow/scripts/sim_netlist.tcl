source [file dirname [info script]]/open.tcl

# NETLIST FOR SIMULATION
# Tap, filler and decap cells have no simulation model and no function.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FRR_SIM_NETLIST)
