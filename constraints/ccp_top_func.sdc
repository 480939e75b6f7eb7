create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# the batch and FIFO SRAMs have a typical view only, so their delays carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# scan is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# the test controls are static in functional operation
set_case_analysis 0 [get_ports test_mode]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# clk and hclk are asynchronous. The request and acknowledge of the AHB
# handshake pass two-flop synchronizers, and the address, data and response
# that they qualify are held, so each crossing is bounded to one core period
# and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# rst_n is asserted asynchronously at the synchronizer's first stages, so
# those paths are bounded to one core period and have no hold check. The bound
# names its endpoints because an exception on every path from rst_n, which
# reaches the core resets through the test bypass, keeps synthesis from
# gating registers that have a synchronous reset. Synthesis, which does not
# know the registers' final names, leaves this bound out and so times rst_n
# as a plain core input.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] \
    -to [get_cells {u_clock_reset.u_reset_sync.release_stage*}]
set_false_path -hold -from [get_ports rst_n]

# west links
set west_inputs [get_ports {pos_valid pos_data[*] pos_last idx_valid idx_data[*] idx_last}]
set_input_delay {*}$core -max 450 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 450 [get_ports {pos_ready idx_ready}]
set_output_delay {*}$core -min 0 [get_ports {pos_ready idx_ready}]

# east link
set_input_delay {*}$core -max 550 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]
set_output_delay {*}$core -max 550 [get_ports {out_valid out_data[*] out_last}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_data[*] out_last}]

# AHB-Lite
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1100 [get_ports {hreadyout hrdata[*] hresp}]
set_output_delay {*}$fabric -min 0 [get_ports {hreadyout hrdata[*] hresp}]

# scan, with chain 19 on hclk and chains 0 to 18 on clk
set core_chains {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_scan_in [get_ports -filter "direction == input" $core_chains]
set core_scan_out [get_ports -filter "direction == output" $core_chains]
set_input_delay {*}$core -max 300 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 300 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 750 [get_ports {scan_in[19]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric -max 750 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[19]}]

set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 300 $scan_controls
set_input_delay {*}$core -min 0 $scan_controls

# test_mode reaches only core logic (the reset bypass and the H-tree gate).
# A second delay on hclk would time the core resets to both clocks, and
# synthesis would then gate no register that has a synchronous reset.
set_input_delay {*}$fabric -max 750 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
