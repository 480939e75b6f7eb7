create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# The port budgets are measured from the clock at the scheduler's registers,
# so they refer to a virtual clock without the tree's latency.
create_clock -name clk_registers -period 1000
set_clock_uncertainty -setup 35 [get_clocks clk_registers]
set_clock_uncertainty -hold 10 [get_clocks clk_registers]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Operands arrive from the scheduler's operand registers, 150 ps covering
# their clock-to-output delay and the route to the lane. Results leave from
# the last stage register, and the scheduler keeps 700 ps behind it.
set operands [get_ports {rst_n in_valid in_a[*] in_b[*] in_c[*] in_tag[*]}]
set_input_delay -clock clk_registers -max 150 $operands
set_input_delay -clock clk_registers -min 0 $operands

set results [get_ports {out_valid out_result[*] out_tag[*]}]
set_output_delay -clock clk_registers -max 700 $results
set_output_delay -clock clk_registers -min 0 $results
