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
# behind a clock gate becomes a tree of its own that the core tree does not
# balance against. The nets of the large gates, which need buffers, are built
# first. The core tree is then built with every gate as a sink and allows for
# the delay behind each gate. Gates of 12 registers or fewer drive them
# directly.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ne $gate} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL" && [$net getITermCount] > 13} {
      lappend gated_nets [$net getName]
    }
  }
}
puts "cts: [llength $gated_nets] nets behind clock gates with more than 12 registers"
if {[llength $gated_nets]} {
  clock_tree_synthesis {*}$CTS_ARGS -clk_nets $gated_nets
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
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN -max_buffer_percent $HOLD_BUFFER_PERCENT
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
