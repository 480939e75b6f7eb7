create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# the store SRAMs have a typical view only, so their delays carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# scan is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# the test controls are static in functional operation
set_case_analysis 0 [get_ports test_mode]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every view input is registered behind its pin and every view output comes
# from a register. Of the 965 ps left after uncertainty, the top keeps 630 ps
# (63% of the period) for its center register, the route of up to 40 um and
# its skew against the view, and the view keeps 335 ps for its pin-to-register
# wiring.
set from_top [get_ports {bc_valid bc_position[*] bc_index[*] bc_prim[*] bc_kind[*] res_stop rst_n}]
set_input_delay {*}$outside -max 630 $from_top
set_input_delay {*}$outside -min 0 $from_top

set to_top [get_ports {bc_credit res_valid res_data[*] busy}]
set_output_delay {*}$outside -max 630 $to_top
set_output_delay {*}$outside -min 0 $to_top

# scan
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 300 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
