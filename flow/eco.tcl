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
# The start's cells and wires are recorded for the figures at the end. A
# metal-only change moves, adds and removes no cell, fill included.
proc eco_begin {} {
  global eco_start eco_wires eco_new_nets eco_lost eco_gained
  set block [ord::get_db_block]
  set eco_new_nets {}
  set eco_lost [dict create]
  set eco_gained [dict create]

  set eco_start [dict create]
  foreach inst [$block getInsts] {
    dict set eco_start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set eco_wires [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set eco_wires [$net getName] [eco_wire_signature $net]
    }
  }
  global_route -start_incremental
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

# The spare tie cells of the given value, nearest to a pin first, each with
# its distance from the pin to the cell's output pin.
proc eco_spare_ties {iterm value} {
  set pattern [expr {$value ? "TIEHI*" : "TIELO*"}]
  set box [$iterm getBBox]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::SPARE_PREFIX* [$inst getName]] || ![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    set tie_box [[$inst findITerm [expr {$value ? "H" : "L"}]] getBBox]
    lappend found [list $inst [expr {abs([$tie_box xCenter] - [$box xCenter]) + abs([$tie_box yCenter] - [$box yCenter])}]]
  }
  if {[llength $found] == 0} {
    error "eco: no spare $pattern cell"
  }
  return [lsort -integer -index 1 $found]
}

# routing
# The incremental session routes again only the nets whose pins changed,
# from what is left of their wires.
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
  global eco_start eco_wires eco_new_nets eco_lost eco_gained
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
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $eco_start [$inst getName]]} {
      lappend added [$inst getName]
    }
  }
  puts "eco: cells added [llength $added][expr {[llength $added] ? ": [join $added {, }]" : ""}]"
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
