source [file dirname [info script]]/open.tcl

# NETLIST FOR SIMULATION
# Tap and filler cells have no simulation model and no function.
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(FRR_SIM_NETLIST)
