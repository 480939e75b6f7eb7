source [file join [file dirname [info script]] load.tcl]

read_verilog $::env(SYNTH_NETLIST_FILES)
link_design ccp_top
set db [ord::get_db]
set block [ord::get_db_block]

# outline
initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $top_width $top_height] \
  -core_area [list $top_core_llx $top_core_lly $top_core_urx $top_core_ury]
source $MAKE_TRACKS

# die arithmetic
set view_master [$db findMaster ccp_view]
set lef_width [expr {[$view_master getWidth] / 1000.0}]
set lef_height [expr {[$view_master getHeight] / 1000.0}]
if {abs($lef_width - $view_width) > 0.0005 || abs($lef_height - $view_height) > 0.0005} {
  error "the view abstract is $lef_width x $lef_height um, dimensions.tcl gives $view_width x $view_height"
}
puts "floorplan: width  2 x $top_margin_x + 2 x $view_width + $channel_width, rounded up to whole sites, = $top_width um"
puts "floorplan: height 2 x $top_margin_y + 2 x $view_height + $spine_height = $top_height um"
puts "floorplan: spine [format %.2f $spine_sram_fit] um for the batch SRAMs, [format %.2f $spine_logic_fit] um for [format %.0f $top_cell_area] um2 of logic at $spine_util, so $spine_height um ([expr {round($spine_height / $row_height)}] rows)"
puts "floorplan: centre $die_center_x $die_center_y, spine $spine_lly to $spine_ury"

# A scan flop is 0.0729 um2 larger than the flop that it replaces.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match DFFHQ* [$master getName]]} {
    set area [expr {$area + 0.0729}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts "floorplan: netlist [format %.1f $cell_area] um2 of cells after scan insertion, planned $top_cell_area um2"

# views
foreach place $view_places {
  lassign $place name orient x y
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "ccp_view"} {
    error "no view instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# SRAMs
foreach place $top_macro_places {
  lassign $place name orient x y
  set matches {}
  foreach inst [$block getInsts] {
    if {[string match *$name* [$inst getName]] && [[$inst getMaster] isBlock]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "[llength $matches] instances match $name"
  }
  place_macro -macro_name [[lindex $matches 0] getName] -location [list $x $y] -orientation $orient -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macro [$inst getName] has no place in dimensions.tcl"
  }
}

# clock taps
foreach tap [clock_taps] {
  lassign $tap name x y
  set box [[[$block findInst $name] findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set pin_y [expr {[$box yMin] / 1000.0}]
  if {[$box yMin] != [expr {round($y * 1000)}]} {
    set pin_y [expr {[$box yMax] / 1000.0}]
  }
  puts "floorplan: tap $name/clk at $pin_x $pin_y, planned $x $y"
  if {abs($pin_x - $x) > 0.0005 || abs($pin_y - $y) > 0.0005} {
    error "tap of $name is off its planned place"
  }
}

# channels
# The channels between the views carry wires only, so the rows beside the
# views are removed and the spine keeps all rows.
set spine_bottom [expr {round($spine_lly * 1000)}]
set spine_top [expr {round($spine_ury * 1000)}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "floorplan: $removed rows beside the views removed"

# taps
tapcell -distance $TAPCELL_DISTANCE \
  -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
set placed_pins {}
foreach pin [top_pin_positions] {
  lassign $pin name layer x y
  if {$layer eq "M4"} {
    set size [list $top_pin_length 0.024]
  } elseif {$layer eq "M7"} {
    set size [list 0.032 $top_pin_length]
  } else {
    set size [list 0.024 $top_pin_length]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
  lappend placed_pins $name
}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed_pins [$bterm getName]] < 0} {
    error "port [$bterm getName] has no position in dimensions.tcl"
  }
}

write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
