# usage: DESIGN_NAME=ccp_top RESULTS_DIR=build/ccp_top CORNER=TC POWER_DIR=DIR router checks/idle_power_placed.tcl
# Writes the placed top's netlist and a SPEF of placement estimates, which
# stand in for the routed top until its final views exist.

source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]
set power_dir $::env(POWER_DIR)
file mkdir $power_dir

read_db $results_dir/4_place.odb
write_verilog -remove_cells {TAPCELL* FILLER*} $power_dir/ccp_top_placed.v

source $SET_RC_TCL
estimate_parasitics -placement -spef_file $power_dir/ccp_top_placed.spef
