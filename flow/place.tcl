source [file join [file dirname [info script]] load.tcl]

read_db $results_dir/3_pdn.odb
set block [ord::get_db_block]

# A constraint that matches nothing is only a warning, so any warning while
# the constraints are read stops the run.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
if {[string match *WARNING* [utl::teeStringEnd]]} {
  error "the constraints do not read clean"
}
source $SET_RC_TCL
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# first placement, for the scan order
global_placement -density $PLACE_DENSITY -random_seed $PLACE_SEED -skip_routability
source $flow_dir/scan_stitch.tcl
source $flow_dir/spares.tcl

# port buffers
# A switching input that reaches a cell other than a buffer gets a buffer
# behind its pin, as sign-off asks of every port. An input that went to a
# register alone was left to the hold repair, which gave one of the AHB
# data inputs of the 2.0 top no buffer.
set buffered {}
foreach port [all_inputs -no_clocks] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL" || [$net isDoNotTouch]} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    insert_buffer -net [get_full_name $port] -buffer_cell $PORT_BUFFER -buffer_name input_buffer
    lappend buffered [get_full_name $port]
  }
}
puts "place: [llength $buffered] inputs buffered [lrange $buffered 0 3]"

# An output that a gate other than a buffer, an inverter or a register
# drives gets a buffer at its pin as well. Repair used to leave one there by
# chance, until it resized the gate behind out_valid of the 3.2 top instead.
set buffered_outputs {}
foreach port [all_outputs] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL" || [$net isDoNotTouch]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && ![$master isSequential] && ![regexp {^(BUF|INV)} [$master getName]]} {
      insert_buffer -net [get_full_name $port] -buffer_cell $PORT_BUFFER -buffer_name output_buffer
      lappend buffered_outputs [get_full_name $port]
      break
    }
  }
}
puts "place: [llength $buffered_outputs] outputs buffered [lrange $buffered_outputs 0 3]"

# timing-driven placement
global_placement -timing_driven -routability_driven -skip_initial_place \
  -density $PLACE_DENSITY -random_seed $PLACE_SEED

# Built on the first placement, the view's scan-enable leaves reached across
# the store SRAMs once the flops had moved, and their SE pins took 0.35 ns
# of slew at SS. The tree is built again below, after the gates are split.
set removed [remove_buffer_tree [port_net scan_en]]

# clock gates split by distance
# The placer ignores the clock nets behind the gates, and at the view's
# release 3.0 utilization it put one register of a lane's bank east of a store
# SRAM and its gate west of it, where the routed clock net took a detour
# of 145 um and 100 ps of slew at TT. Registers farther than
# GATE_SPLIT_DISTANCE from their gate are grouped by place, and each group
# gets a copy of the gate at its centre, ahead of the clock tree.
set split_gates 0
set split_copies 0
set split_registers 0
if {$GATE_SPLIT_DISTANCE > 0} {
  set reach [expr {$GATE_SPLIT_DISTANCE * 1000}]
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [$gate isDoNotTouch]} {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    lassign [$gate getLocation] gate_x gate_y
    set far {}
    foreach iterm [$gated getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      if {[$iterm isInputSignal] && abs($x - $gate_x) + abs($y - $gate_y) > $reach} {
        lappend far [list $iterm $x $y]
      }
    }
    set copy 0
    while {[llength $far]} {
      lassign [lindex $far 0] seed seed_x seed_y
      set members {}
      set rest {}
      foreach entry $far {
        lassign $entry iterm x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
          lappend members $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set name "clock_gate_copy_$split_copies"
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      set clone_net [odb::dbNet_create $block ${name}_gclk]
      $clone_net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $clone_net
      set sum_x 0
      set sum_y 0
      foreach entry $members {
        lassign $entry iterm x y
        $iterm connect $clone_net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      $clone setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $clone setPlacementStatus PLACED
      puts "place: $name copies [$gate getName] for [llength $members] registers"
      incr copy
      incr split_copies
      incr split_registers [llength $members]
    }
    if {$copy} {
      incr split_gates
    }
  }
}
puts "place: $split_gates clock gates copied for $split_registers registers beyond $GATE_SPLIT_DISTANCE um"
build_scan_enable_tree
puts "place: scan_en tree of $removed buffers built again with [llength [get_cells scan_en_tree_*]]"

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# The buffers of inputs on the west and east edges are taken back to the row
# beside their pin, where legalization keeps them, so that the pin drives no
# wire into the core. Placed by its loads, the buffer of pos_valid stood
# 29 um inside the 2.0 top behind a repair buffer, and the top's timing model
# then read the pin's setup time 5.2 ps short of flat timing.
set die [$block getDieArea]
set moved 0
foreach name $buffered {
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  set west [expr {[$box xMin] <= [$die xMin]}]
  if {!$west && [$box xMax] < [$die xMax]} {
    continue
  }
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest NULL
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] > $pin_y || $pin_y >= [$row_box yMax]} {
      continue
    }
    if {$nearest eq "NULL" || ($west && [$row_box xMin] < [[$nearest getBBox] xMin])
        || (!$west && [$row_box xMax] > [[$nearest getBBox] xMax])} {
      set nearest $row
    }
  }
  if {$nearest eq "NULL"} {
    continue
  }
  set row_box [$nearest getBBox]
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set x [expr {$west ? [$row_box xMin] : [$row_box xMax] - [[$buffer getMaster] getWidth]}]
  $buffer setLocation $x [$row_box yMin]
  incr moved
}
puts "place: $moved input buffers taken to their pins on the west and east edges"
detailed_placement
check_placement

# supplies and constraints
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
# The spare flops' clocks are tied, and theirs are the only unclocked pins
# allowed.
utl::teeStringBegin
check_setup -verbose
set setup_report [regsub -all -line {^\s+spare_\w+_flop/CLK$} [utl::teeStringEnd] ""]
set spare_clocks [llength [get_pins -quiet spare_*_flop/CLK]]
set setup_report [string map [list "Warning: There are $spare_clocks unclocked register/latch pins." ""] $setup_report]
if {[string trim $setup_report] ne ""} {
  error "check_setup finds unconstrained or unclocked pins"
}

write_db $results_dir/4_place.odb
write_def $results_dir/4_place.def

# reports
set report $results_dir/4_place
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report.setup.rpt
report_path_causes $report.critical.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
report_design_area > $report.area.rpt
set place_wns [worst_slack -max]
set place_tns [total_negative_slack -max]

global_route -allow_congestion -verbose -congestion_report_file $report.congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 1 > $report.setup_grt.rpt
set grt_wns [worst_slack -max]
set grt_tns [total_negative_slack -max]

# Utilization counts cells, taps and SRAMs over the box of the rows, which
# at the top is the spine.
set block [ord::get_db_block]
set rows_x0 {}
set rows_y0 {}
set rows_x1 {}
set rows_y1 {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows_x0 [$box xMin]
  lappend rows_y0 [$box yMin]
  lappend rows_x1 [$box xMax]
  lappend rows_y1 [$box yMax]
}
set core_area [expr {([tcl::mathfunc::max {*}$rows_x1] - [tcl::mathfunc::min {*}$rows_x0]) \
  * ([tcl::mathfunc::max {*}$rows_y1] - [tcl::mathfunc::min {*}$rows_y0]) / 1e6}]
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "ccp_view"} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
puts [format "place: utilization %.1f%%, %.1f um2 of cells and SRAMs over %.1f um2" \
  [expr {100 * $cell_area / $core_area}] $cell_area $core_area]
puts [format "place: %d cells, %.1f%% SLVT" $cells [expr {100.0 * $slvt / $cells}]]
puts [format "place: setup wns %.1f ps, tns %.1f ps (placement), wns %.1f ps, tns %.1f ps (global route)" \
  $place_wns $place_tns $grt_wns $grt_tns]
if {$grt_wns < $SETUP_SLACK_GOAL_PS} {
  puts "place: warning: worst setup slack is below the goal of $SETUP_SLACK_GOAL_PS ps"
}
