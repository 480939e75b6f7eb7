# usage: ODB_FILE=IN.odb NETLIST_FILE=OUT.v PHYSICAL_CELLS='...' router -exit checks/scan_netlist.tcl
read_db $::env(ODB_FILE)
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(NETLIST_FILE)
