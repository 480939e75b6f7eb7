source [file join [file dirname [info script]] load.tcl]

read_db $results_dir/4_place.odb
read_sdc $::env(SDC_FILE)
source $SET_RC_TCL
set_wire_rc -clock -layer $CTS_WIRE_LAYER
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set block [ord::get_db_block]

source $flow_dir/htree.tcl

# SRAM clock pins
# As in the view, the SRAMs' clock pins are taken off the net for the build
# and hung on the nearest leaf nets of the register tree after it, one pin a
# leaf. The result FIFOs have a read and a write clock pin each.
set sram_clocks {}
foreach pin [[$block findNet clk_core] getITerms] {
  if {[[[$pin getInst] getMaster] isBlock]} {
    lappend sram_clocks $pin
  }
}
foreach pin $sram_clocks {
  $pin disconnect
}

# The tree builder sizes each clock gate by its load. At the top the gates
# toggle at idle, and sized freely 648 of 886 became ICGx8DC in SLVT, whose
# clock pins and internal power made the gates 1.4 mW of the 6.7 mW at idle.
# They are held to the three smallest RVT and LVT sizes.
set_dont_use [get_lib_cells {*/ICGx4* */ICGx5* */ICGx6* */ICGx8* */ICG*_SL}]

# The tree builder builds only on the nets that it is given, and a listed net
# behind a clock gate becomes a tree of its own. The builder allows for the
# delay behind a gate only where that gate's own tree already stands, so the
# trees are built from the leaves up: first the nets of the fine gates that
# stand behind a branch gate, then the branch gates' nets, and last the core
# tree with every gate as a sink. Built in one call, as in release 1.1, the
# branch trees reached their fine gates up to 88 ps before the registers
# behind them (CTS-0927), and the top's registers spread over 85 ps.
#
# A gate's net gets a tree when it has more than 12 registers, or when it
# is on clk and its pins span more than GATED_NET_SPAN um (half the
# perimeter of their box). A gate of six registers behind the assembler's
# gate that drove them 110 um apart gave 135 ps of slew at SS (82 ps at TT,
# where the limit is 60 ps), and the sequencer's branch gate, left without a
# tree, 71 ps at TT. The AHB slave's gates on hclk keep their registers
# close, as in release 1.1; a buffer behind them made hclk's own skew miss
# hold at the hwdata inputs.
#
# Each net is built in a call of its own. Built together, the nets of one
# call are balanced against each other, and the small ones were padded with
# delay buffers to the latency of the largest (the configuration branch took
# 236 buffers for 530 pins). The branch trees may take 60 ps of skew of
# their own and 60 ps of slew at SS: the core tree balances whole branches,
# and 60 ps at SS is about 40 ps at TT, against a limit of 60 ps.
set GATED_NET_SPAN 30.0
set GATED_TREE_MAX_SLEW 60
set GATED_TREE_MAX_SKEW 60
# gate_depth gives the number of gates above a gate, and sets gate_root to
# the net at the clock's port that it reaches.
proc gate_depth {inst} {
  global gate_root
  set depth 0
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set gate_root [$net getName]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      incr depth
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return $depth
}
proc net_span {net} {
  set x0 {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    if {$x0 eq ""} {
      lassign [list $x $x $y $y] x0 x1 y0 y1
    } else {
      set x0 [expr {min($x0, $x)}]
      set x1 [expr {max($x1, $x)}]
      set y0 [expr {min($y0, $y)}]
      set y1 [expr {max($y1, $y)}]
    }
  }
  return [expr {($x1 - $x0 + $y1 - $y0) / 1000.0}]
}
set gated_levels [dict create]
set by_count 0
set by_span 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ne $gate} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set depth [gate_depth $inst]
    if {[$net getITermCount] > 13} {
      incr by_count
    } elseif {$gate_root ne "hclk" && [net_span $net] > $GATED_NET_SPAN} {
      incr by_span
    } else {
      continue
    }
    dict lappend gated_levels $depth [$net getName]
  }
}
puts "cts: $by_count nets behind clock gates with more than 12 registers, $by_span more that span over $GATED_NET_SPAN um"
foreach depth [lsort -integer -decreasing [dict keys $gated_levels]] {
  set nets [dict get $gated_levels $depth]
  puts "cts: [llength $nets] gated nets [expr {$depth + 1}] gates below the clock pin"
  foreach net $nets {
    clock_tree_synthesis {*}$CTS_ARGS -max_slew $GATED_TREE_MAX_SLEW -max_skew $GATED_TREE_MAX_SKEW -clk_nets [list $net]
  }
}

clock_tree_synthesis {*}$CTS_ARGS -clk_nets $HTREE_CLOCK_NETS
set_propagated_clock [all_clocks]

proc distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {abs([$box_a xCenter] - [$box_b xCenter]) + abs([$box_a yCenter] - [$box_b yCenter])}]
}

# Only the buffers of the core tree are candidates, so that no SRAM lands on
# the hclk tree.
set core_buffers {}
set frontier [list [$block findNet clk_core]]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend core_buffers $inst
        set output [$inst getFirstOutput]
        if {[$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}
puts "cts: [llength $core_buffers] buffers in the core tree"

# A clock pin of an SRAM loads its leaf with 25 fF, so the leaf's buffer is
# made the strongest of the tree. A BUFx4 leaf with 17 flops and a FIFO read
# clock reached 79 ps of slew at TT, where 60 ps is the limit.
set sram_leaf_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set used_leaves {}
foreach pin $sram_clocks {
  set best ""
  set best_inst ""
  set best_distance 0
  foreach inst $core_buffers {
    set output [$inst getFirstOutput]
    set net [$output getNet]
    if {$net eq "NULL" || [lsearch -exact $used_leaves $net] >= 0} {
      continue
    }
    set leaf 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
        set leaf 1
        break
      }
    }
    if {$leaf && ($best eq "" || [distance $output $pin] < $best_distance)} {
      set best $net
      set best_inst $inst
      set best_distance [distance $output $pin]
    }
  }
  if {$best eq ""} {
    error "no leaf net of the core tree for [[$pin getInst] getName]"
  }
  $pin connect $best
  $best_inst swapMaster $sram_leaf_buffer
  lappend used_leaves $best
  puts "cts: [[$pin getInst] getName]/[[$pin getMTerm] getName] on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its driver"
}

# The tree builder sizes the trees' buffers from SLVT up to BUFx24 when the
# core tree is built, whatever list it is given: in one build 85 buffers of
# BUFx16f and BUFx24 drove six gates each, and two of them side by side at
# the east end of the spine made the top's worst drop (1.92% on VDD,
# against 1.79% in release 1.1). Once the trees stand, every clock buffer is
# taken to LVT, none above BUFx12f, and the leaves of few pins to BUFx6f,
# ahead of the balance. Only the builder's buffers (clkbuf_*) change: the
# H-tree's cells keep BUFx12 in LVT, and so do the leaves that drive an
# SRAM's clock pin.
set CLOCK_LEAF_SMALL_FANOUT 8
set clock_swaps [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match clkbuf_* [$inst getName]] || ![regexp {^BUFx(\d+)f?_ASAP7_75t_(SL|L|R)$} $master -> size flavour]} {
    continue
  }
  if {$flavour ne "SL" && $size <= 6} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  # A leaf that drives CLOCK_LEAF_SMALL_FANOUT pins or fewer, none of them
  # a buffer, takes BUFx6f.
  set leaf_pins 0
  set leaf 1
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal]} {
      incr leaf_pins
      set load_master [[$load getInst] getMaster]
      if {[string match BUF* [$load_master getName]] || [$load_master isBlock]} {
        set leaf 0
      }
    }
  }
  if {$leaf && $leaf_pins <= $CLOCK_LEAF_SMALL_FANOUT && $size > 6} {
    set target BUFx6f_ASAP7_75t_L
  } elseif {$size > 12} {
    set target BUFx12f_ASAP7_75t_L
  } else {
    set target [string map {_SL _L} $master]
  }
  if {$target ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $target]
    dict incr clock_swaps "$master>$target"
  }
}
puts "cts: clock buffers swapped: [dict get $clock_swaps]"

# balance
estimate_parasitics -placement
source $flow_dir/htree_balance.tcl

# Port budgets count from the mean clock arrival at the registers, which the
# constraints can read only now that the tree stands.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan order by clock arrival
source $flow_dir/scan_order.tcl
estimate_parasitics -placement

set report $results_dir/5_cts
file delete $report.latency.rpt
foreach name $corner_names {
  report_clock_latency -corner $name >> $report.latency.rpt
  report_clock_skew -corner $name >> $report.latency.rpt
  report_clock_skew -hold -corner $name >> $report.latency.rpt
}
set tree_wns [worst_slack -max]
set tree_whs [worst_slack -min]

# repairs
repair_design
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN -max_buffer_percent $HOLD_BUFFER_PERCENT {*}$HOLD_REPAIR_ARGS

detailed_placement
check_placement
global_connect

write_db $results_dir/5_cts.odb
write_def $results_dir/5_cts.def

# reports
estimate_parasitics -placement
foreach name $corner_names {
  puts [format "cts: %s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $name \
    [worst_slack -max -corner $name] [total_negative_slack -max -corner $name] \
    [worst_slack -min -corner $name] [total_negative_slack -min -corner $name]]
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
report_path_causes $report.critical.tsv

set hold_cells 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "ccp_view"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
report_htree_arrivals cts
puts [format "cts: tree in place, setup wns %.1f ps, hold wns %.1f ps before the repairs" $tree_wns $tree_whs]
puts [format "cts: %d hold buffers, %.1f um2, %.1f%% of %.1f um2 of cells and SRAMs" \
  $hold_cells $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
