source [file join [file dirname [info script]] load.tcl]

read_db $results_dir/6_final.odb

# The timing views come from a copy of the SDC without set_driving_cell,
# because a driving cell on clk would be counted into every arc of the view.
set sdc_in [open $::env(SDC_FILE)]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
set dropped 0
foreach line [split $sdc_text \n] {
  if {[string match *set_driving_cell* $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
set abstract_sdc $results_dir/abstract_${lib_corner}.sdc
set sdc_out [open $abstract_sdc w]
puts $sdc_out [join $kept \n]
close $sdc_out
puts "abstract: $dropped set_driving_cell lines left out of $abstract_sdc"

read_spef $results_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $abstract_sdc
set_propagated_clock [all_clocks]
read_spef $results_dir/6_final.spef

# register clock arrivals
# The top balances its own registers to the mean arrival at the view's
# registers, counted from the view's clk pin. The spare flops have tied
# clocks and no arrival.
set arrivals {}
foreach pin [get_pins -of_objects [get_cells -filter is_sequential *] -filter is_clock] {
  if {![string match spare_* [get_full_name $pin]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
if {[llength $arrivals] == 0} {
  error "no register clock pins with an arrival"
}
set arrival_sum 0.0
foreach arrival $arrivals {
  set arrival_sum [expr {$arrival_sum + $arrival}]
}
set clock_out [open $results_dir/ccp_view_${lib_corner}.clock.tcl w]
puts $clock_out "# written by flow/abstract.tcl from the final view at $lib_corner"
puts $clock_out [format "set view_clock_arrival_mean %.2f" [expr {$arrival_sum / [llength $arrivals]}]]
puts $clock_out [format "set view_clock_arrival_min %.2f" [tcl::mathfunc::min {*}$arrivals]]
puts $clock_out [format "set view_clock_arrival_max %.2f" [tcl::mathfunc::max {*}$arrivals]]
puts $clock_out "set view_clock_registers [llength $arrivals]"

# The flops' and SRAMs' clock pins alone, midway between early and late as
# the flat skew check takes them, for the balance on the routed top.
set register_arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[string match spare_* [get_full_name $pin]]} {
    continue
  }
  lappend register_arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}
set register_sum 0.0
foreach arrival $register_arrivals {
  set register_sum [expr {$register_sum + $arrival}]
}
puts $clock_out [format "set view_register_arrival_mean %.2f" [expr {$register_sum / [llength $register_arrivals]}]]
puts $clock_out [format "set view_register_arrival_min %.2f" [tcl::mathfunc::min {*}$register_arrivals]]
puts $clock_out [format "set view_register_arrival_max %.2f" [tcl::mathfunc::max {*}$register_arrivals]]
close $clock_out

# One corner a session, so that each view has its own corner's delays.
write_timing_model -library_name ccp_view_${lib_corner} -cell_name ccp_view \
  $results_dir/ccp_view_${lib_corner}.lib

# The abstract blocks M1 to M5 over the whole view but for the pins, so the
# top routes over it on M6 and M7 only.
if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $results_dir/ccp_view.lef
}
