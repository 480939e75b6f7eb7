source [file join [file dirname [info script]] load.tcl]
source $flow_dir/eco.tcl

# Tie connections routed with every other wire held
# The router of an incremental session also lays neighbours anew, and took
# the new connections and some neighbours up to M4 and M5. Here every other
# signal net is made special, so that its wires stand as they are, and each
# new connection is routed on M2 and M3 alone. The other nets of the tied
# gate are routed with it where their wires lie below M4, because the pin
# of the lane-1 gate could not be reached past its neighbours' held wires.
# Where that leaves a violation, the next nearest spare tie cell is tried.
read_def $results_dir/6_eco_open.def
set block [ord::get_db_block]
source $results_dir/6_eco_nets.tcl

foreach name $eco_dont_touch_insts {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $eco_dont_touch_nets {
  [$block findNet $name] setDoNotTouch 1
}

proc wire_layers {net} {
  set layers {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  $net setSpecial
  lappend held $net
}
puts "eco: [llength $held] nets held"

set_routing_layers -signal $MIN_ROUTING_LAYER-$ECO_TOP_LAYER -clock $MIN_ROUTING_LAYER-$ECO_TOP_LAYER
set report $results_dir/6_final
set dbu [$block getDbUnitsPerMicron]
foreach pin $eco_pins {
  lassign $pin name pin_name value before
  set inst [eco_inst $name]
  set iterm [$inst findITerm $pin_name]
  foreach other [$inst getITerms] {
    set net [$other getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set layers [wire_layers $net]
    if {[lsearch -regexp $layers {^M[4-9]$}] >= 0} {
      continue
    }
    $net clearSpecial
    odb::dbWire_destroy [$net getWire]
    puts "eco: [$net getName] at $name/[[$other getMTerm] getName] is routed again, its wires lay on [join $layers { }]"
  }

  set done 0
  foreach candidate [lrange [eco_spare_ties $iterm $value] 0 [expr {$ECO_TIE_CANDIDATES - 1}]] {
    lassign $candidate spare distance
    set output [$spare findITerm [expr {$value ? "H" : "L"}]]
    if {[$output getNet] ne "NULL"} {
      error "eco: [$spare getName] drives [[$output getNet] getName] already"
    }

    # A spare TIEHI's output is open until a change takes it. The spares
    # stay dont_touch but for the connection.
    $spare setDoNotTouch 0
    set net [odb::dbNet_create $block [$spare getName]_out]
    $output connect $net
    $iterm connect $net
    global_route
    detailed_route -output_drc $report.drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
      -top_routing_layer $ECO_TOP_LAYER -droute_end_iter $ROUTE_ITERATIONS -verbose 1
    set drc_in [open $report.drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $drc_in]]
    close $drc_in
    puts [format "eco: %s/%s (%s) at %s, spare %s at %s, %.2f um away: %d violations" $name $pin_name \
      [[$inst getMaster] getName] [eco_where $inst] [$spare getName] [eco_where $spare] \
      [expr {$distance / double($dbu)}] $violations]
    if {$violations == 0} {
      puts "eco: $name/$pin_name leaves $before for [$net getName]"
      $net setSpecial
      lappend held $net
      $spare setDoNotTouch 1
      set done 1
      break
    }
    $iterm disconnect
    $output disconnect
    odb::dbNet_destroy $net
    $spare setDoNotTouch 1
  }
  if {!$done} {
    write_db $results_dir/6_final_failed.odb
    error "eco: no spare tie cell routes to $name/$pin_name without violations"
  }
}
foreach net $held {
  if {[$net isSpecial]} {
    $net clearSpecial
  }
}
puts "eco: antenna violations [check_antennas]"
check_placement

write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results_dir/6_final.v

source $SET_RC_TCL
extract_parasitics -ext_model_file $EXTRACTION_RULES
write_spef $results_dir/6_final.spef
eco_timing $results_dir/6_final.spef
write_sdc $results_dir/6_final.sdc
eco_report_timing $report
