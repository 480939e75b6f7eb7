source [file join [file dirname [info script]] load.tcl]

read_db $results_dir/2_scan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails and M5 straps feed the spine's cells, and M8 and M9 straps run over
# the whole die. The M9 straps are the supply pins of the top.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $PDN_STRAP_M5_WIDTH -spacing 0.072 -pitch $PDN_STRAP_M5_PITCH -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $PDN_STRAP_M8_WIDTH -pitch $PDN_STRAP_M8_PITCH -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $PDN_STRAP_M9_WIDTH -pitch $PDN_STRAP_M9_PITCH -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Via cuts above M6 need a wider pitch than pdngen picks, or they break the
# kit's via spacing rules.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# view grids
# Each view's M5 supply straps are joined from the M8 straps by via stacks.
define_pdn_grid -name view -voltage_domains CORE -macro -cells ccp_view
add_pdn_connect -grid view -layers {M5 M8} -cut_pitch 0.078

# SRAM grids
# The M4 supply bars of the batch SRAMs and the FIFOs are crossed by the
# core's M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeregfile_128x64} -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $results_dir/3_pdn.odb
write_def $results_dir/3_pdn.def
