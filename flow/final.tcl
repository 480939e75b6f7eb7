source [file join [file dirname [info script]] load.tcl]

read_db $results_dir/6_eco.odb
set block [ord::get_db_block]

# fill
filler_placement $FILL_CELLS
global_connect
check_placement

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results_dir/6_final.v

# timing on extracted wires
# The kit has one set of extraction rules, which serves both corners. The
# parasitics are read again after the constraints, whose loads they follow.
source $SET_RC_TCL
extract_parasitics -ext_model_file $EXTRACTION_RULES
write_spef $results_dir/6_final.spef
foreach name $corner_names {
  read_spef -corner $name $results_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach name $corner_names {
  read_spef -corner $name $results_dir/6_final.spef
}
write_sdc $results_dir/6_final.sdc

set report $results_dir/6_final
foreach name $corner_names {
  puts [format "final: %s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $name \
    [worst_slack -max -corner $name] [total_negative_slack -max -corner $name] \
    [worst_slack -min -corner $name] [total_negative_slack -min -corner $name]]
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
file delete $report.latency.rpt
foreach name $corner_names {
  report_clock_latency -corner $name >> $report.latency.rpt
  report_clock_skew -corner $name >> $report.latency.rpt
}
report_path_causes $report.critical.tsv

# figures
# Utilization counts over the box of the rows, which at the top is the
# spine.
set row_edges {{} {} {} {}}
foreach row [$block getRows] {
  set box [$row getBBox]
  lset row_edges 0 end+1 [$box xMin]
  lset row_edges 1 end+1 [$box yMin]
  lset row_edges 2 end+1 [$box xMax]
  lset row_edges 3 end+1 [$box yMax]
}
set core_area [expr {([tcl::mathfunc::max {*}[lindex $row_edges 2]] - [tcl::mathfunc::min {*}[lindex $row_edges 0]]) \
  * ([tcl::mathfunc::max {*}[lindex $row_edges 3]] - [tcl::mathfunc::min {*}[lindex $row_edges 1]]) / 1e6}]
set cell_area 0.0
set cells 0
set slvt 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [$master getName] eq "ccp_view"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
set wire_length 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set wire_length [expr {$wire_length + [[$net getWire] getLength]}]
  }
}
puts [format "final: %d cells, %.1f um2 with SRAMs and taps, utilization %.1f%%, %.1f%% SLVT" \
  $cells $cell_area [expr {100 * $cell_area / $core_area}] [expr {100.0 * $slvt / $cells}]]
puts [format "final: hold buffers %.1f um2, %.1f%% of the cell area" $hold_area [expr {100 * $hold_area / $cell_area}]]
puts [format "final: %.0f um of signal wire" [expr {$wire_length / 1000.0}]]
