source [file join [file dirname [info script]] load.tcl]

read_verilog $::env(SYNTH_NETLIST_FILES)
link_design ccp_view
set block [ord::get_db_block]

# outline
initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $view_width $view_height] \
  -core_area [list $view_core_llx $view_core_lly $view_core_urx $view_core_ury]
source $MAKE_TRACKS

# die arithmetic
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match DFFHQ* [$master getName]]} {
    incr flop_count
  }
}
set sram_master [[ord::get_db] findMaster fakeram_256x64]
set sram_area [expr {[$sram_master getWidth] * [$sram_master getHeight] / 1e6}]
if {abs($sram_area - $sram_width * $sram_height) > 0.01} {
  error "fakeram_256x64 is $sram_area um2 in its LEF, not $sram_width x $sram_height"
}

# A scan flop is 0.0729 um2 larger than the flop that it replaces.
set scan_area [expr {$cell_area + $flop_count * 0.0729}]
set util_now  [expr {100.0 * ($scan_area + 2 * $sram_area) / $view_core_area}]
set util_plan [expr {100.0 * ($view_cell_area + 2 * $sram_area) / $view_core_area}]
puts "floorplan: ccp_view core for $view_cell_area um2 of cells and 2 SRAMs at $view_util: [format %.1f $view_core_target] um2"
puts "floorplan: outline [format %.3f $view_width_raw] x [format %.3f $view_height_raw] um, snapped to $view_width x $view_height um"
puts "floorplan: core $view_core_llx $view_core_lly $view_core_urx $view_core_ury ([format %.1f $view_core_area] um2)"
puts "floorplan: utilization planned [format %.1f $util_plan]%, netlist [format %.1f $util_now]% ([format %.1f $scan_area] um2 with $flop_count flops as scan flops)"
if {abs($util_now - 100 * $view_util) > $CORE_UTILIZATION_TOLERANCE} {
  puts "floorplan: warning: utilization [format %.1f $util_now]% is off the target, so view_cell_area needs the new synthesis figure"
}

# SRAMs
foreach place $view_macro_places {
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

# taps
tapcell -distance $TAPCELL_DISTANCE \
  -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
set placed_pins {}
foreach pin [view_pin_positions] {
  lassign $pin name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list 0.024 $view_pin_length]
  lappend placed_pins $name
}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed_pins [$bterm getName]] < 0} {
    error "port [$bterm getName] has no position in dimensions.tcl"
  }
}

write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
