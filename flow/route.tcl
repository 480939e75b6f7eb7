source [file join [file dirname [info script]] load.tcl]

read_db $results_dir/5_cts.odb
source $SET_RC_TCL
set_wire_rc -clock -layer $CTS_WIRE_LAYER

# The port budgets count from the clock arrivals, so the constraints are read
# once wires are estimated, and the wires again after the loads are set. Both
# are repeated on the global routes.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set report $results_dir/6_route

# global route
# A route with overflow stops the stage here, before detailed routing.
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT
global_route -congestion_report_file $report.congestion.rpt -guide_file $report.guide -verbose
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set grt_wns [worst_slack -max]
set grt_whs [worst_slack -min]

# repairs on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN -max_buffer_percent $HOLD_BUFFER_PERCENT {*}$HOLD_REPAIR_ARGS
detailed_placement
global_route -end_incremental -congestion_report_file $report.congestion_repaired.rpt
estimate_parasitics -global_routing
check_placement
global_connect

foreach name $corner_names {
  puts [format "route: %s global route, setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $name \
    [worst_slack -max -corner $name] [total_negative_slack -max -corner $name] \
    [worst_slack -min -corner $name] [total_negative_slack -min -corner $name]]
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 1 > $report.setup_grt.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $report.hold_grt.rpt
report_path_causes $report.critical_grt.tsv
puts [format "route: before the repairs, setup wns %.1f ps, hold wns %.1f ps" $grt_wns $grt_whs]

# Detailed routing starts only from a global route that nearly meets setup.
if {[worst_slack -max] < $ROUTE_SETUP_GATE} {
  write_db $results_dir/6_route_failed.odb
  error "setup slack on global routes is [format %.1f [worst_slack -max]] ps, below $ROUTE_SETUP_GATE ps"
}

# detailed route
detailed_route -output_drc $report.drc.rpt \
  -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -droute_end_iter $ROUTE_ITERATIONS -verbose 1

# antennas
# The kit's LEF has no antenna rules, so the check is expected to find none.
if {[check_antennas] > 0} {
  repair_antennas
  detailed_route -output_drc $report.drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -droute_end_iter $ROUTE_ITERATIONS -verbose 1
  check_antennas
}

# A route that ends with violations has not converged and stops the stage.
set drc_in [open $report.drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc_in]]
close $drc_in
puts "route: $violations violations after detailed routing"
if {$violations > 0} {
  write_db $results_dir/6_route_failed.odb
  error "detailed routing left $violations violations, see $report.drc.rpt"
}

write_db $results_dir/6_route.odb
