proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_um {dbu} {
  return [format %.3f [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc eco_where {inst} {
  lassign [$inst getLocation] x y
  return "([eco_um $x], [eco_um $y])"
}

proc eco_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A signature of a net's routing, to tell afterwards which nets the router
# changed.
proc eco_wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set data {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend data [$wire getOpcode $i] [$wire getData $i]
  }
  return $data
}

# start
# The start's cells and wires are recorded for the figures at the end.
# Every cell is locked, so that legalization moves new cells only.
proc eco_begin {} {
  global eco_start eco_status eco_wires eco_added eco_new_nets eco_lost eco_gained eco_targets
  set block [ord::get_db_block]
  set eco_added {}
  set eco_new_nets {}
  set eco_lost [dict create]
  set eco_gained [dict create]
  set eco_targets [dict create]

  remove_fillers
  set eco_start [dict create]
  set eco_status [dict create]
  foreach inst [$block getInsts] {
    dict set eco_start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    dict set eco_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  set eco_wires [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set eco_wires [$net getName] [eco_wire_signature $net]
    }
  }
  global_route -start_incremental
}

# Brackets that are part of a cell's name are escaped in the database, as
# in the names that came from the netlist. Unescaped, the extraction's
# readers take them for a bus bit and leave the cell's nets open.
proc eco_escaped {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc eco_add_cell {master_name name} {
  set name [eco_escaped $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name"
  }
  lappend ::eco_added $name
  return $inst
}

proc eco_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco: cannot create net $name"
  }
  lappend ::eco_new_nets $name
  return $net
}

# Moves a pin to a net and records both nets. A net kept from the repairs
# (the scan enable tree) is freed for the connection and kept again.
proc eco_connect {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    dict set ::eco_lost [$old getName] 1
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  dict set ::eco_gained [$net getName] 1
}

# The input pins of cells named like pattern that a net reaches through
# buffers and inverters, each with its polarity against the net.
proc eco_reach {net pattern {polarity 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match $pattern [$inst getName]]} {
      lappend found [list $iterm $polarity]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      lappend found {*}[eco_reach $output $pattern [expr {[string match INV* $master] ? 1 - $polarity : $polarity}]]
    }
  }
  return $found
}

# The net that drives this one through buffers.
proc eco_buffered_from {net} {
  while {[$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

# Puts a new gate in front of a load pin. The gate's inputs are given as pin
# and net pairs, where "-" stands for the net that the load is on now, and
# the load moves to the gate's output net, which is named as given. The gate
# takes that name with _gate, since a netlist reader refuses a cell and a
# net of the same name.
proc eco_insert_gate {load master name output inputs} {
  set old [$load getNet]
  set gate [eco_add_cell $master ${name}_gate]
  foreach {pin net} $inputs {
    if {$net eq "-"} {
      set net $old
    }
    eco_connect [$gate findITerm $pin] $net
  }
  set net [eco_new_net $name]
  eco_connect [$gate findITerm $output] $net
  eco_connect $load $net
  return $gate
}

# A pin is the next stage of a scan chain if it is a scan input, or the
# input of a buffer that drives next stages only (hold buffers).
proc eco_scan_stage {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set loads 0
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal]} {
      if {![eco_scan_stage $load]} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}

proc eco_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# The scan-enable net whose scan-enable pins lie nearest to a cell, among
# those with room for one more load under the tree's fanout limit.
proc eco_scan_enable_near {inst} {
  lassign [$inst getLocation] x y
  set best "NULL"
  set best_distance 0
  foreach net [[ord::get_db_block] getNets] {
    if {[eco_loads $net] >= $::SCAN_ENABLE_FANOUT} {
      continue
    }
    set enables 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"} {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        incr enables
        set sum_x [expr {$sum_x + $pin_x}]
        set sum_y [expr {$sum_y + $pin_y}]
      }
    }
    if {$enables == 0} {
      continue
    }
    set distance [expr {abs($sum_x / $enables - $x) + abs($sum_y / $enables - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco: no scan-enable net with room near [$inst getName]"
  }
  return $best
}

# A new register of a bank, beside a neighbour of it: the neighbour's gated
# clock and scan enable (or the nearest with room), and the data net given. It joins the neighbour's
# chain right after the neighbour, which keeps the hold buffers of the chain
# on the link that had them, now behind the new flop.
proc eco_add_flop {name master neighbour data_net qn_name} {
  set flop [eco_add_cell $master $name]
  eco_connect [$flop findITerm CLK] [[$neighbour findITerm CLK] getNet]
  set enable [[$neighbour findITerm SE] getNet]
  if {[eco_loads $enable] >= $::SCAN_ENABLE_FANOUT} {
    set full [$enable getName]
    set enable [eco_scan_enable_near $neighbour]
    puts "eco: $name takes its scan enable from [$enable getName] ([eco_loads $enable] loads),\
      because its neighbour's $full has the tree's limit of $::SCAN_ENABLE_FANOUT"
  }
  eco_connect [$flop findITerm SE] $enable
  eco_connect [$flop findITerm D] $data_net
  set qn [eco_new_net $qn_name]
  eco_connect [$flop findITerm QN] $qn

  set neighbour_qn [[$neighbour findITerm QN] getNet]
  set next {}
  foreach iterm [$neighbour_qn getITerms] {
    if {[$iterm isInputSignal] && [eco_scan_stage $iterm]} {
      lappend next $iterm
    }
  }
  if {[llength $next] != 1} {
    error "eco: [$neighbour getName] has [llength $next] next scan stages"
  }
  eco_connect [$flop findITerm SI] $neighbour_qn
  eco_connect [lindex $next 0] $qn
  puts "eco: $name joins the scan chain after [$neighbour getName], ahead of [eco_pin_name [lindex $next 0]]"
  return $flop
}

# Sets a new cell down at a target, with the reason for the log; the
# legalizer then takes it to the nearest free sites.
proc eco_place {inst x y reason} {
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set ::eco_targets [$inst getName] [list $x $y $reason]
}

proc eco_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + [$box xCenter]}]
    set sum_y [expr {$sum_y + [$box yCenter]}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Legalizes the new cells, sets the start's cells back to their own status
# and logs where each new cell went.
proc eco_legalize {} {
  global eco_status eco_targets
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $eco_status [$inst getName]]} {
      $inst setPlacementStatus [dict get $eco_status [$inst getName]]
    }
  }
  dict for {name target} $eco_targets {
    lassign $target x y reason
    set inst [eco_inst $name]
    lassign [$inst getLocation] at_x at_y
    puts [format "eco: placed %s (%s) at %s, %.2f um from its target, %s" $name [[$inst getMaster] getName] \
      [eco_where $inst] [expr {(abs($at_x - $x) + abs($at_y - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}] $reason]
  }
  check_placement
}

# routing
# The incremental session routes again only the nets whose pins changed,
# from what is left of their wires. Destroying those wires first had the
# router lay the long nets anew, which moved 80 untouched neighbours of the
# view, against 2 this way.
proc eco_route {report bottom top iterations} {
  global_route -end_incremental
  detailed_route -output_drc $report.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $iterations -verbose 1
  set drc_in [open $report.drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc_in]]
  close $drc_in
  return $violations
}

# figures
proc eco_figures {} {
  global eco_start eco_wires eco_added eco_new_nets eco_lost eco_gained
  set block [ord::get_db_block]
  set removed {}
  set moved {}
  set resized {}
  dict for {name start} $eco_start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend removed $name
      continue
    }
    lassign $start master x y orient
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $name
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      lappend moved $name
    }
  }
  puts "eco: cells added [llength $eco_added]: [join $eco_added {, }]"
  puts "eco: cells removed [llength $removed][expr {[llength $removed] ? ": [join $removed {, }]" : ""}]"
  puts "eco: cells moved [llength $moved][expr {[llength $moved] ? ": [join $moved {, }]" : ""}]"
  puts "eco: cells resized [llength $resized][expr {[llength $resized] ? ": [join $resized {, }]" : ""}]"

  set touched [lsort -unique [concat [dict keys $eco_lost] [dict keys $eco_gained]]]
  set rerouted {}
  set unasked {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {[dict exists $eco_wires $name] && [dict get $eco_wires $name] eq [eco_wire_signature $net]} {
      continue
    }
    lappend rerouted $name
    if {$name ni $touched} {
      lappend unasked $name
    }
  }
  set existing [expr {[llength $rerouted] - [llength $eco_new_nets]}]
  puts "eco: nets rerouted [llength $rerouted] ([llength $eco_new_nets] new, $existing of the start): [join $rerouted {, }]"
  puts "eco: nets rerouted beyond those whose pins changed: [llength $unasked][expr {[llength $unasked] ? " ([join $unasked {, }])" : ""}]"
}

# Net delays of every corner from one extraction, and the constraints in
# between, as in the final stage.
proc eco_timing {spef} {
  global corner_names
  foreach name $corner_names {
    read_spef -corner $name $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach name $corner_names {
    read_spef -corner $name $spef
  }
}

proc eco_report_timing {report} {
  global corner_names
  foreach name $corner_names {
    puts [format "eco: %s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $name \
      [worst_slack -max -corner $name] [total_negative_slack -max -corner $name] \
      [worst_slack -min -corner $name] [total_negative_slack -min -corner $name]]
  }
  puts [format "eco: electrical violations: %d slew, %d capacitance, %d fanout" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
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
}

# Timing of each new cell's pins, and the clock of each new register
# against the other sinks of its gate, over all corners loaded.
proc eco_report_cells {} {
  foreach name $::eco_added {
    set inst [eco_inst $name]
    set slacks {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
        lappend slacks [format "%s %.1f/%.1f" [[$iterm getMTerm] getName] [get_property $pin slack_max] [get_property $pin slack_min]]
      }
    }
    puts "eco: $name slack setup/hold ps: [join $slacks {, }]"
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      continue
    }
    set net [$clock getNet]
    set gate [[$net getFirstOutput] getInst]
    set others {}
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && [$sink getInst] ne $inst} {
        lappend others [get_pins [eco_pin_name $sink]]
      }
    }
    set own [get_pins "$name/CLK"]
    set early [lmap pin $others {get_property $pin arrival_min_rise}]
    set late [lmap pin $others {get_property $pin arrival_max_rise}]
    puts [format "eco: %s is clocked by %s (%s) with %d other sinks: latency %.1f to %.1f ps, theirs %.1f to %.1f ps, slew %.1f ps" \
      $name [$gate getName] [[$gate getMaster] getName] [llength $others] \
      [get_property $own arrival_min_rise] [get_property $own arrival_max_rise] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [get_property $own slew_max_rise]]
  }
}

# The steps after the edits, the same at both levels: legalization, routing
# of the changed nets, fill, the outputs and timing on extracted wires. The
# routed database before fill is kept for a restart.
proc eco_finish {} {
  global results_dir MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_ITERATIONS FILL_CELLS SET_RC_TCL EXTRACTION_RULES
  set report $results_dir/6_final
  eco_legalize
  global_connect

  set violations [eco_route $report $MIN_ROUTING_LAYER $MAX_ROUTING_LAYER $ROUTE_ITERATIONS]
  puts "eco: router violations $violations"
  if {$violations > 0} {
    write_db $results_dir/6_final_failed.odb
    error "the ECO route left $violations violations, see $report.drc.rpt"
  }
  # The kit's LEF has no antenna rules, so the check is expected to find none.
  puts "eco: antenna violations [check_antennas]"
  write_db $results_dir/6_eco_route.odb

  filler_placement $FILL_CELLS
  global_connect
  check_placement
  eco_figures

  # The database and DEF are written before extraction, which drops the
  # router's patches.
  write_db $results_dir/6_final.odb
  write_def $results_dir/6_final.def
  write_verilog -remove_cells {TAPCELL* FILLER*} $results_dir/6_final.v

  source $SET_RC_TCL
  extract_parasitics -ext_model_file $EXTRACTION_RULES
  write_spef $results_dir/6_final.spef
  eco_timing $results_dir/6_final.spef
  write_sdc $results_dir/6_final.sdc
  eco_report_timing $report
  eco_report_cells
}

