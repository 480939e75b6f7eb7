source [file join [file dirname [info script]] load.tcl]

# Hold on the routed database
# The repairs of the routing stage run on global routes. Detailed routing
# then moves hold slack by up to about 12 ps, which left the AHB data inputs
# of the top 0.2 to 2.4 ps short at FF (runs/power_recovery.rst). This stage
# extracts the routed wires, and where hold is short of ECO_HOLD_TARGET_PS it
# repairs hold on them, places only the new cells, and routes again only the
# nets whose pins changed. A routed database without such a miss passes
# through unchanged.

# The top comes from its balance on the routed wires.
read_db $results_dir/[dict get {ccp_view 6_route ccp_top 6_balance} $design].odb
set block [ord::get_db_block]
source $SET_RC_TCL
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

proc read_extracted {spef} {
  global corner_names EXTRACTION_RULES
  extract_parasitics -ext_model_file $EXTRACTION_RULES
  write_spef $spef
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

proc report_slack {stage} {
  global corner_names
  foreach name $corner_names {
    puts [format "eco: %s %s setup wns %.1f ps, hold wns %.1f ps, tns %.1f ps" $stage $name \
      [worst_slack -max -corner $name] [worst_slack -min -corner $name] [total_negative_slack -min -corner $name]]
  }
}

set spef $results_dir/6_eco.spef
read_extracted $spef
report_slack routed
set whs [worst_slack -min]

if {$whs >= $ECO_HOLD_TARGET_PS} {
  puts [format "eco: hold wns %.1f ps, at least %.1f ps: nothing to repair" $whs $ECO_HOLD_TARGET_PS]
} else {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $results_dir/6_eco.hold_before.rpt

  global_route -start_incremental
  repair_timing -hold -hold_margin $ECO_HOLD_MARGIN_PS -max_buffer_percent $HOLD_BUFFER_PERCENT

  # Only the new cells move: the others are locked while they are placed.
  set locked {}
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # The nets at the new cells are routed again.
  set touched [dict create]
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "eco: [llength $added] hold buffers added, [dict size $touched] nets routed again"
  detailed_route -output_drc $results_dir/6_eco.drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -droute_end_iter $ROUTE_ITERATIONS -verbose 1
  set drc_in [open $results_dir/6_eco.drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc_in]]
  close $drc_in
  puts "eco: $violations violations after detailed routing"
  if {$violations > 0} {
    write_db $results_dir/6_eco_failed.odb
    error "the hold repair's routing left $violations violations, see $results_dir/6_eco.drc.rpt"
  }
  global_connect
  read_extracted $spef
  report_slack repaired
}

write_db $results_dir/6_eco.odb
