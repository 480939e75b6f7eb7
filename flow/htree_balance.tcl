# Sourced by flow/cts_top.tcl once the trees stand.

# The views' registers are clocked at the tap arrival plus the view's own
# mean insertion delay, which its final layout reports at SS. Delay buffers go
# in ahead of the core tree's root until the top's mean register arrival is
# within the tolerance of that sum. They stand in the rows below the root, so
# that the core branch leaves the H-tree's branch only at the centre.
source $view_dir/ccp_view_SS.clock.tcl

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc core_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {![string match u_view* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc report_htree_arrivals {stage} {
  set taps [get_pins {u_view*/clk}]
  set arrivals {}
  foreach pin $taps {
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    puts [format "%s: tap %s at %.1f ps" $stage [get_full_name $pin] $arrival]
  }
  puts [format "%s: taps within %.1f ps, top registers at a mean of %.1f ps" $stage \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
    [mean_arrival [core_register_pins]]]
}

set core_pins [core_register_pins]
set tap_mean [mean_arrival [get_pins {u_view*/clk}]]
# Placement estimates read the top's deep branch trees later, against the
# H-tree, than extraction does. The routed top is balanced again on its
# extracted wires (flow/balance_routed.tcl), so this balance takes the
# estimate as it stands.
set target [expr {$tap_mean + $view_clock_arrival_mean}]
set core_mean [mean_arrival $core_pins]
puts [format "balance: taps at %.1f ps, view registers %.1f ps behind them, so %.1f ps; top's %d registers at %.1f ps" \
  $tap_mean $view_clock_arrival_mean $target [llength $core_pins] $core_mean]

set core_root [$block findInst clk_core_root]
set balance_width [[[ord::get_db] findMaster $BALANCE_BUFFER] getWidth]
set added 0
set last_early [expr {$target - $core_mean}]
while {$target - $core_mean > $BALANCE_TOLERANCE} {
  set last_early [expr {$target - $core_mean}]
  if {$added == $BALANCE_MAX_BUFFERS} {
    error "the top's registers are still [format %.1f [expr {$target - $core_mean}]] ps early after $added delay buffers"
  }
  set feed [[$core_root findITerm A] getNet]
  set net [odb::dbNet_create $block clk_delay_$added]
  $net setSigType CLOCK
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $BALANCE_BUFFER] clk_balance_$added]
  [$core_root findITerm A] disconnect
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $net
  [$core_root findITerm A] connect $net
  set row_y [expr {$center_y - (2 + $added / 8) * $row_height_dbu}]
  set column [expr {$added % 8 - 4}]
  place_clock_cell $inst [expr {$center_x + $column * $balance_width}] $row_y
  lappend htree_cells $inst
  lappend htree_nets clk_delay_$added
  incr added
  estimate_parasitics -placement
  set core_mean [mean_arrival $core_pins]
  puts [format "balance: %d delay buffers, top's registers at %.1f ps" $added $core_mean]
}
# A delay buffer is a step of 24 to 29 ps. The last one is tried in each
# flavour of BALANCE_LAST_BUFFERS and taken out, and what leaves the top's
# registers nearest the target stays.
if {$added > 0} {
  set last [$block findInst clk_balance_[expr {$added - 1}]]
  set choices {}
  foreach master_name $BALANCE_LAST_BUFFERS {
    $last swapMaster [[ord::get_db] findMaster $master_name]
    estimate_parasitics -placement
    set mean [mean_arrival $core_pins]
    lappend choices [list [expr {abs($mean - $target)}] $master_name $mean]
  }
  lappend choices [list $last_early none [expr {$target - $last_early}]]
  lassign [lindex [lsort -real -index 0 $choices] 0] miss master_name mean
  if {$master_name eq "none"} {
    incr added -1
    set net [[$last findITerm Y] getNet]
    set feed [[$last findITerm A] getNet]
    [$core_root findITerm A] disconnect
    odb::dbInst_destroy $last
    odb::dbNet_destroy $net
    [$core_root findITerm A] connect $feed
    set htree_cells [lrange $htree_cells 0 end-1]
    set htree_nets [lrange $htree_nets 0 end-1]
  } else {
    $last swapMaster [[ord::get_db] findMaster $master_name]
  }
  estimate_parasitics -placement
  set core_mean [mean_arrival $core_pins]
  puts [format "balance: last delay buffer %s, top's registers at %.1f ps, %.1f ps from the target" \
    $master_name $core_mean [expr {$core_mean - $target}]]
}
if {$core_mean - $target > $BALANCE_TOLERANCE} {
  puts [format "balance: warning: the top's registers are %.1f ps late after the last delay buffer" [expr {$core_mean - $target}]]
}
report_htree_arrivals balance
foreach inst $htree_cells {
  set_dont_touch [get_cells [$inst getName]]
}
set_dont_touch [get_nets $htree_nets]
