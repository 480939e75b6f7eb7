# Settings of both levels by stage, under the names of the ORFS variables.
# Make passes the level, its folders, netlist, constraints, corner, seed and
# thread count in the environment.

set design      $::env(DESIGN_NAME)
set results_dir $::env(RESULTS_DIR)
set flow_dir    [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# libraries
# CORNER is WC (SS, 0.63 V, 100 C), TC (TT, 0.70 V, 0 C) or BC (FF, 0.77 V,
# 25 C).
set corner [env_or CORNER WC]
set lib_corner [dict get {WC SS BC FF TC TT} $corner]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set lib_files {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend lib_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${lib_corner}_nldm_*.lib*]
  }
}

set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef]
set macro_libs [list $platform_dir/lib/NLDM/fakeram_256x64.lib]
if {$design eq "ccp_top"} {
  set view_dir [env_or VIEW_RESULTS_DIR [file dirname $results_dir]/ccp_view]
  lappend macro_lefs $platform_dir/lef/fakeregfile_128x64.lef $view_dir/ccp_view.lef
  lappend macro_libs $platform_dir/lib/NLDM/fakeregfile_128x64.lib $view_dir/ccp_view_${lib_corner}.lib
}

set SET_RC_TCL  $platform_dir/setRC.tcl
set MAKE_TRACKS $platform_dir/openRoad/make_tracks.tcl
set PLACE_SITE  asap7sc7p5t

# floorplan
set CORE_UTILIZATION_TOLERANCE 4
set PLACED_UTILIZATION_MAX 70
set TAP_CELL_NAME       TAPCELL_ASAP7_75t_R
set TAPCELL_DISTANCE    25
set MIN_ROUTING_LAYER   M2
set MIN_CLK_ROUTING_LAYER M4
set MAX_ROUTING_LAYER   [dict get {ccp_view M5 ccp_top M7} $design]

# scan
# Flops of the kit map to scan flops of the same drive. Flops with Q and no
# scan twin take the next scan flop and an inverter.
set SCAN_FLOP_MAP {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFHQx4  SDFHx4
}
set SCAN_CHAINS [dict get {ccp_view {clk 4} ccp_top {clk 3 hclk 1}} $design]
set SCAN_FIRST_TOP_CHAIN 16
set SCAN_ENABLE_FANOUT 24

# power grid
set PDN_STRAP_M5_WIDTH 0.12
set PDN_STRAP_M5_PITCH 5.4
set PDN_STRAP_M8_WIDTH 1.6
set PDN_STRAP_M8_PITCH 21.6
set PDN_STRAP_M9_WIDTH 1.6
set PDN_STRAP_M9_PITCH 21.6

# placement
set DONT_USE_CELLS   {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN* SDFL*}
set PLACE_DENSITY    [dict get {ccp_view 0.62 ccp_top 0.66} $design]
set SETUP_SLACK_GOAL_PS -55
set PLACE_SEED       [env_or PLACE_SEED 1]
