source [file join [file dirname [info script]] load.tcl]

read_db $results_dir/2_scan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# The M5 straps are the view's supply pins. The top lands its M8 straps on
# them through via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $PDN_STRAP_M5_WIDTH -spacing 0.072 -pitch $PDN_STRAP_M5_PITCH -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM grid
# The SRAMs' supply pins are M4 bars across the macro, which the M5 straps
# cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $results_dir/3_pdn.odb
write_def $results_dir/3_pdn.def
