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
# The drop analysis feeds each view pin at its middle, so the M8 straps of
# both rails are set to pass within 4.1 um of the middle of both view rows.
# At an offset of 2.0 um the VDD straps missed the south row's middle by
# 5.1 um, and the 0.12 um M5 pin between that point and the nearest via
# stack took 13 mV.
set m8_offset 0.67
add_pdn_stripe -grid core -layer M8 -width $PDN_STRAP_M8_WIDTH -pitch $PDN_STRAP_M8_PITCH -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $PDN_STRAP_M9_WIDTH -pitch $PDN_STRAP_M9_PITCH -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Via cuts above M6 need a wider pitch than pdngen picks, or they break the
# kit's via spacing rules. A stack from M5 to M8 leaves pads on M6 as tall
# as the M8 strap is wide, and M6 may be at most 0.64 um wide, so each stack
# has at most 6 rows of cuts. That also gives every level of a stack the
# same rows, where a V7 array with a row more than the V6 array below it
# stood outside its M7 pad.
set stack_rows 6
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114 \
  -max_rows $PDN_VIA_ARRAY_MAX -max_columns $PDN_VIA_ARRAY_MAX

# view grids
# Each view's M5 supply straps are joined from the M8 straps by via stacks.
define_pdn_grid -name view -voltage_domains CORE -macro -cells ccp_view
add_pdn_connect -grid view -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows

# SRAM grids
# A FIFO is 8.36 um wide, so the core's M5 straps crossed it once a rail,
# and its 44 M4 bars a rail fed 10.7 mA through that one strap. Each SRAM
# has four M5 straps a rail of its own, at least 1.3 um from its pin edge,
# joined to the M8 straps.
set sram_strap_width 0.216
set sram_strap_pitch 1.62
set sram_straps 4
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeregfile_128x64} -halo $macro_halo
add_pdn_stripe -grid sram -layer M5 -width $sram_strap_width -spacing 0.3 \
  -pitch $sram_strap_pitch -offset 1.5 \
  -number_of_straps $sram_straps
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows

pdngen

write_db $results_dir/3_pdn.odb
write_def $results_dir/3_pdn.def
