source [file join [file dirname [info script]] load.tcl]

# Balance on the routed top
# The clock tree stage balances the top's registers against the views' on
# placement estimates, which read the top's deep branch trees later against
# the H-tree than extraction does. This stage extracts the routed wires at SS
# and moves the top's registers onto the views' registers by the delay chain
# ahead of the core tree's root: a delay buffer more or less where the ranges
# are a step or more apart, then the flavours of the chain's buffers, which
# keep their footprint and so their routes.

read_db $results_dir/6_route.odb
set block [ord::get_db_block]
source $SET_RC_TCL
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
source $view_dir/ccp_view_SS.clock.tcl

set center_x [expr {round($die_center_x * 1000)}]
set center_y [expr {round($die_center_y * 1000)}]
set row_height_dbu [expr {round($row_height * 1000)}]
set balance_width [[[ord::get_db] findMaster $BALANCE_BUFFER] getWidth]

# The flops' and SRAMs' clock pins of the top, without the views'.
proc core_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks clk] -edge_triggered] {
    if {![string match u_view* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Arrivals are taken midway between early and late, as the flat skew check
# takes them. The views' registers span the tap arrival plus the view's own
# register arrivals, from its final layout at SS. Core skew is the width of
# the union of both ranges, so the top's range is centred on the views'.
proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    lappend times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  return $times
}

proc mean {times} {
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  return [expr {$sum / [llength $times]}]
}

# The top's centre is aimed BALANCE_CENTRE_LEAD ahead of the views' centre,
# and the figure returned is the distance from that aim.
proc balance_figures {stage} {
  global view_register_arrival_min view_register_arrival_max view_register_arrival_mean BALANCE_CENTRE_LEAD
  set taps [arrivals [get_pins {u_view*/clk}]]
  set core [arrivals [core_register_pins]]
  set tap_mean [mean $taps]
  set view_low [expr {$tap_mean + $view_register_arrival_min}]
  set view_high [expr {$tap_mean + $view_register_arrival_max}]
  set core_low [tcl::mathfunc::min {*}$core]
  set core_high [tcl::mathfunc::max {*}$core]
  set offset [expr {($core_low + $core_high) / 2 - ($view_low + $view_high) / 2}]
  set skew [expr {max($core_high, $view_high) - min($core_low, $view_low)}]
  puts [format "balance: %s, taps at %.1f ps, view registers %.1f to %.1f ps, top's registers %.1f to %.1f ps (mean %.1f against %.1f), centres %+.1f ps apart, skew %.1f ps" \
    $stage $tap_mean $view_low $view_high $core_low $core_high [mean $core] \
    [expr {$tap_mean + $view_register_arrival_mean}] $offset $skew]
  return [expr {$offset + $BALANCE_CENTRE_LEAD}]
}

proc chain_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_balance_(\d+)$} [$inst getName] -> number]} {
      lappend cells [list $number $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $cells] {lindex $entry 1}]
}

proc read_extracted {} {
  global EXTRACTION_RULES
  extract_parasitics -ext_model_file $EXTRACTION_RULES
  write_spef $::results_dir/6_balance.spef
  read_spef $::results_dir/6_balance.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $::results_dir/6_balance.spef
}

# the estimate against the routed wires
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set estimated [balance_figures "placement estimate"]
read_extracted
set offset [balance_figures "routed"]
puts [format "balance: extraction moves the top's range %+.1f ps against the views' range" [expr {$offset - $estimated}]]

# A delay buffer is a step of 24 to 29 ps at SS. One goes in while the
# top's range is early by more than half the longest step, and the last one
# comes out while it is as late, so that every change brings the centres
# nearer and the chain cannot swing back and forth. Each change is placed,
# routed and extracted before the next is judged.
set half_step 15.0
set chain [chain_cells]
set core_root [$block findInst clk_core_root]

# The chain and the root are dont_touch from the clock tree stage, which
# odb enforces on every edit. They are released here and held again at the
# end.
foreach cell [concat $chain $core_root] {
  $cell setDoNotTouch 0
  foreach iterm [$cell getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

while {$offset < -$half_step || ($offset > $half_step && [llength $chain] > 0)} {
  set touched [dict create]
  set added {}
  global_route -start_incremental
  if {$offset < 0} {
    if {[llength $chain] >= $BALANCE_MAX_BUFFERS} {
      error "the top's registers are still [format %.1f [expr {-$offset}]] ps early with $BALANCE_MAX_BUFFERS delay buffers"
    }
    set number 0
    if {[llength $chain]} {
      set number [expr {[regsub {^clk_balance_} [[lindex $chain end] getName] {}] + 1}]
    }
    set feed [[$core_root findITerm A] getNet]
    set net [odb::dbNet_create $block clk_delay_$number]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $BALANCE_BUFFER] clk_balance_$number]
    [$core_root findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    [$core_root findITerm A] connect $net
    set row_y [expr {$center_y - (2 + $number / 8) * $row_height_dbu}]
    set column [expr {$number % 8 - 4}]
    $buffer setLocation [expr {$center_x + $column * $balance_width}] $row_y
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    dict set touched [$feed getName] $feed
    dict set touched [$net getName] $net
    puts "balance: delay buffer [$buffer getName] added ahead of clk_core_root"
  } else {
    set last [lindex $chain end]
    set feed [[$last findITerm A] getNet]
    set net [[$last findITerm Y] getNet]
    [$core_root findITerm A] disconnect
    puts "balance: delay buffer [$last getName] taken out"
    odb::dbInst_destroy $last
    odb::dbNet_destroy $net
    [$core_root findITerm A] connect $feed
    dict set touched [$feed getName] $feed
  }

  # Only a new buffer moves, and only the nets at the chain's change are
  # routed again.
  set locked {}
  foreach cell [$block getInsts] {
    if {[lsearch -exact $added $cell] < 0 && [$cell getPlacementStatus] eq "PLACED"} {
      $cell setPlacementStatus LOCKED
      lappend locked $cell
    }
  }
  detailed_placement
  foreach cell $locked {
    $cell setPlacementStatus PLACED
  }
  foreach cell $added {
    $cell setPlacementStatus FIRM
  }
  check_placement
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $results_dir/6_balance.drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -droute_end_iter $ROUTE_ITERATIONS -verbose 1
  set drc_in [open $results_dir/6_balance.drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc_in]]
  close $drc_in
  puts "balance: $violations violations after detailed routing of [dict size $touched] nets"
  if {$violations > 0} {
    write_db $results_dir/6_balance_failed.odb
    error "the balance's routing left $violations violations, see $results_dir/6_balance.drc.rpt"
  }
  foreach net [dict values $touched] {
    if {[$net getWire] eq "NULL"} {
      error "net [$net getName] has no route after the balance"
    }
  }
  global_connect
  read_extracted
  set chain [chain_cells]
  set offset [balance_figures "routed with [llength $chain] delay buffers"]
}

# Each buffer of the chain takes the flavour of BALANCE_LAST_BUFFERS that
# brings the centres nearest, in two passes over the chain.
foreach pass {1 2} {
  foreach buffer $chain {
    set choices {}
    foreach master_name $BALANCE_LAST_BUFFERS {
      $buffer swapMaster [[ord::get_db] findMaster $master_name]
      set trial [balance_figures "trying [$buffer getName] as $master_name"]
      lappend choices [list [expr {abs($trial)}] $master_name]
    }
    set best [lindex [lsort -real -index 0 $choices] 0]
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  }
}
set offset [balance_figures "balanced"]
foreach cell [concat $chain $core_root] {
  $cell setDoNotTouch 1
  foreach iterm [$cell getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
puts "balance: chain [join [lmap buffer $chain {format %s=%s [$buffer getName] [[$buffer getMaster] getName]}] {, }]"

write_db $results_dir/6_balance.odb
