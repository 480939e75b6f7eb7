# Both levels' floorplan scripts and the floorplan check read these numbers,
# in um, so that the view and the top agree (SiliconCompiler ZeroSoC
# floorplanning tutorial, sections 1.4 and 1.7).

# kit grids
set row_height  0.27
set site_width  0.054
set m5_pitch    0.048
set m5_offset   0.012
set m7_pitch    0.064
set m7_offset   0.016
set m4_pitch    0.048
set m4_offset   0.012

# Core origins sit on both the site and the M1/M3 track grid.
set core_grid   0.108

proc nm {value} {
  return [expr {round($value * 1000) / 1000.0}]
}

proc snap_up {value grid} {
  return [nm [expr {ceil($value / $grid - 1e-6) * $grid}]]
}

proc snap_down {value grid} {
  return [nm [expr {floor($value / $grid + 1e-6) * $grid}]]
}

proc snap_near {value grid} {
  return [nm [expr {round($value / $grid) * $grid}]]
}

# macros
# Rows are cut macro_halo around every macro, at both levels.
set macro_halo      2.0
set sram_width      16.72
set sram_height     42.0
set regfile_width   8.36
set regfile_height  33.6

# ccp_view outline
# Cell area after scan insertion, from the synthesis of release 3.0's view
# (25,614 cells, 6,793 of them flops). Release 3.0 starts the view at 67%,
# its own figure, where releases 1.0 to 2.2 started at the specification's
# 54% (doc/floorplan.rst, "Outline of release 3.0").
set view_cell_area  4651.2
set view_util       0.67
set view_aspect     1.5
set view_margin_south 1.08
set view_margin_north 0.54
set view_margin_west  0.54
set view_margin_east  0.54

set view_core_target [expr {($view_cell_area + 2 * $sram_width * $sram_height) / $view_util}]

# Solve (1.5 h - mx) (h - my) = core for the outline height h.
set mx [expr {$view_margin_west + $view_margin_east}]
set my [expr {$view_margin_south + $view_margin_north}]
set qa $view_aspect
set qb [expr {-($mx + $view_aspect * $my)}]
set qc [expr {$mx * $my - $view_core_target}]
set view_height_raw [expr {(-$qb + sqrt($qb * $qb - 4 * $qa * $qc)) / (2 * $qa)}]
set view_width_raw  [expr {$view_aspect * $view_height_raw}]

# The height is a whole number of rows. The width is an odd number of half M5
# pitches, so that the M5 tracks and pins of a mirrored copy (MY, R180) fall
# on the top's M5 tracks too.
set view_height [snap_near $view_height_raw $row_height]
set view_width  [nm [expr {[snap_near $view_width_raw $m5_pitch] + $m5_pitch / 2}]]

set view_core_llx $view_margin_west
set view_core_lly $view_margin_south
set view_core_urx [nm [expr {$view_core_llx + [snap_down [expr {$view_width - $view_margin_west - $view_margin_east}] $site_width]}]]
set view_core_ury [nm [expr {$view_height - $view_margin_north}]]
set view_core_area [expr {($view_core_urx - $view_core_llx) * ($view_core_ury - $view_core_lly)}]

# ccp_view SRAMs
# Both SRAMs sit in the north-west corner with their pin edges facing each
# other across a channel of store logic (u_store_zw mirrored, u_store_xy not).
# Their M4 pins lie 0.060 um above a multiple of 0.048 um from the macro's
# base, so a base on the M4 pitch puts every pin on an M4 track.
set view_sram_channel 12.96
set view_store_zw_x [snap_up [expr {$view_core_llx + $macro_halo}] $core_grid]
set view_store_xy_x [snap_up [expr {$view_store_zw_x + $sram_width + $view_sram_channel}] $core_grid]
set view_store_y    [snap_down [expr {$view_core_ury - $macro_halo - $sram_height}] $m4_pitch]
set view_macro_places [list \
  [list u_store_zw MY $view_store_zw_x $view_store_y] \
  [list u_store_xy R0 $view_store_xy_x $view_store_y]]

# ccp_view pins
# All pins are on M5 along the south edge, every second track, grouped toward
# the east end, with clk in the middle of the group and one free step on each
# side of it.
set view_pin_step   [expr {2 * $m5_pitch}]
set view_pin_inset  3.0
set view_pin_length 0.288

proc bus {name msb lsb} {
  set bits {}
  for {set i $msb} {$i >= $lsb} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set view_pins_west [concat \
  [bus bc_position 127 0] [bus bc_index 7 0] [bus bc_prim 7 0] [bus bc_kind 1 0] bc_valid]
set view_pins_east [concat \
  bc_credit res_valid [bus res_data 127 0] res_stop busy \
  rst_n scan_en test_mode [bus scan_in 3 0] [bus scan_out 3 0]]

# The group ends view_pin_inset from the east edge, and the halves are laid
# outward from clk, which is at the middle of the group to within two steps.
set view_clk_x [nm [expr {[snap_down [expr {$view_width - $view_pin_inset - ([llength $view_pins_east] + 1) * $view_pin_step - $m5_offset}] $m5_pitch] + $m5_offset}]]
set view_clk_y [expr {$view_pin_length / 2}]

proc view_pin_positions {} {
  global view_pins_west view_pins_east view_clk_x view_clk_y view_pin_step
  set positions [list [list clk M5 $view_clk_x $view_clk_y]]
  set x [expr {$view_clk_x - $view_pin_step}]
  foreach pin [lreverse $view_pins_west] {
    set x [expr {$x - $view_pin_step}]
    lappend positions [list $pin M5 [nm $x] $view_clk_y]
  }
  set x [expr {$view_clk_x + $view_pin_step}]
  foreach pin $view_pins_east {
    set x [expr {$x + $view_pin_step}]
    lappend positions [list $pin M5 [nm $x] $view_clk_y]
  }
  return $positions
}

# ccp_top die
# The die is two columns of views around a vertical channel, and two rows of
# views around the spine. Its margins are on the track grids of the view pins,
# and the core is a whole number of sites wide, so the east margin is up to
# one site wider than the west one.
set top_margin_x   2.16
set top_margin_y   2.16

# The channel is an odd number of half M5 pitches, so that the east views
# start on an M5 track like the west ones.
set channel_width  [nm [expr {[snap_near 10.0 $m5_pitch] + $m5_pitch / 2}]]

# The spine holds the batch SRAMs with their halos, and the top's logic at
# the spine utilization. Cell area after scan insertion, from the final
# synthesis of the top for the 1.000 ns clock (15,601 cells, 5,975 of them
# flops, 892 gates).
# The layout adds about 60% to that area (hold and edge buffers, the tree).
# Releases 1.0 to 2.2 placed the logic at 50%. Release 3.0 places it at 55%:
# at 60% the routed top took 499,930 um of signal wire against 283,683 um,
# and its registers' clock arrivals spread over 91 ps against 57 ps.
set top_cell_area  3201.5
set spine_util     0.55
set spine_sram_fit [expr {$sram_height + 2 * $macro_halo}]
set top_width      [nm [expr {2 * $top_margin_x + [snap_up [expr {2 * $view_width + $channel_width}] $site_width]}]]
set spine_macro_area [expr {2 * ($sram_width + 2 * $macro_halo) * ($sram_height + 2 * $macro_halo) \
  + 8 * ($regfile_width + 2 * $macro_halo) * ($regfile_height + 2 * $macro_halo)}]
set spine_logic_fit [expr {($top_cell_area / $spine_util + $spine_macro_area) / ($top_width - 2 * $top_margin_x) + 2 * $macro_halo}]
set spine_height   [snap_up [expr {max($spine_sram_fit, $spine_logic_fit)}] $row_height]
set top_height     [nm [expr {2 * $top_margin_y + 2 * $view_height + $spine_height}]]

set top_core_llx $top_margin_x
set top_core_lly $top_margin_y
set top_core_urx [nm [expr {$top_width - $top_margin_x}]]
set top_core_ury [nm [expr {$top_height - $top_margin_y}]]

set die_center_x [nm [expr {$top_margin_x + $view_width + $channel_width / 2}]]
set die_center_y [nm [expr {$top_margin_y + $view_height + $spine_height / 2}]]
set spine_lly    [nm [expr {$top_margin_y + $view_height}]]
set spine_ury    [nm [expr {$spine_lly + $spine_height}]]

# Views in the top: instance, orientation, lower-left corner. The north
# views keep their pin edge (south in their frame) on the spine; the south
# views are mirrored about x so that theirs faces it too.
set west_x $top_margin_x
set east_x [nm [expr {$top_margin_x + $view_width + $channel_width}]]
set view_places [list \
  [list u_view0 R0   $west_x $spine_ury] \
  [list u_view1 MY   $east_x $spine_ury] \
  [list u_view2 MX   $west_x $top_margin_y] \
  [list u_view3 R180 $east_x $top_margin_y]]

# ccp_top SRAMs
# Along the spine data flows west to east. Both batch SRAMs are west of the
# centre, mirrored so that their pins face east toward the assembler. The
# result FIFOs stand east of the centre in one pair a view, u_fifo<v>_lo
# mirrored and u_fifo<v>_hi not, so that the pins of a pair face each other
# across a channel of its own address and data logic. The backs of
# neighbouring pairs, which have no pins, stand close together.
# The pin edge of each FIFO has an M5 track 12 nm outside it and the next
# 36 nm inside. With a track 12 nm inside an unmirrored FIFO's edge, or 8 nm
# inside a mirrored one's, the router set vias on the pins whose M4
# enclosure crowded the supply bars, and could not close.
set batch_gap      10.8
set batch_to_center 24.0
set fifo_channel   10.8
set fifo_back_gap  1.08
set fifo_from_center 8.0
set batch_y [snap_near [expr {$die_center_y - $sram_height / 2}] $m4_pitch]
set fifo_y  [snap_near [expr {$die_center_y - $regfile_height / 2}] $m4_pitch]
set batch_zw_x [snap_down [expr {$die_center_x - $batch_to_center - $sram_width}] $core_grid]
set batch_xy_x [snap_down [expr {$batch_zw_x - $batch_gap - $sram_width}] $core_grid]
set fifo_pair_pitch [expr {2 * $regfile_width + $fifo_channel + $fifo_back_gap}]
set top_macro_places [list \
  [list u_batch_xy MY $batch_xy_x $batch_y] \
  [list u_batch_zw MY $batch_zw_x $batch_y]]
for {set v 0} {$v < 4} {incr v} {
  set pin_edge [snap_up [expr {$die_center_x + $fifo_from_center + $v * $fifo_pair_pitch + $regfile_width}] $m5_pitch]
  set pair_x [nm [expr {$pin_edge - $regfile_width}]]
  lappend top_macro_places \
    [list u_fifo${v}_lo MY $pair_x $fifo_y] \
    [list u_fifo${v}_hi R0 [nm [expr {[snap_up [expr {$pin_edge + $fifo_channel}] $m5_pitch] + $m5_pitch / 2}]] $fifo_y]
}

# Position in the top of a point given in the frame of a placed view.
proc view_to_top {orient x0 y0 x y} {
  global view_width view_height
  switch $orient {
    R0   { return [list [nm [expr {$x0 + $x}]] [nm [expr {$y0 + $y}]]] }
    MY   { return [list [nm [expr {$x0 + $view_width - $x}]] [nm [expr {$y0 + $y}]]] }
    MX   { return [list [nm [expr {$x0 + $x}]] [nm [expr {$y0 + $view_height - $y}]]] }
    R180 { return [list [nm [expr {$x0 + $view_width - $x}]] [nm [expr {$y0 + $view_height - $y}]]] }
  }
}

# clock taps
# Each view's clk pin is its H-tree tap. The four taps are mirror images
# about the die centre, and the tree's root is at the centre.
proc clock_taps {} {
  global view_places view_clk_x
  set taps {}
  foreach place $view_places {
    lassign $place inst orient x0 y0
    lappend taps [list $inst {*}[view_to_top $orient $x0 $y0 $view_clk_x 0.0]]
  }
  return $taps
}

# ccp_top pins
# West and east links on M4, every second track, centred on the spine. The
# south pins sit in the mouth of the south channel: the AHB bus on M5, clk on
# M7 at the centre, and the test pins on M7 around it.
set top_pin_length 0.288

set top_pins_west [concat \
  rst_n pos_valid pos_ready [bus pos_data 127 0] pos_last \
  idx_valid idx_ready [bus idx_data 31 0] idx_last]
set top_pins_east [concat \
  out_valid out_ready [bus out_data 127 0] out_last]
set top_pins_ahb [concat \
  hresetn hsel [bus haddr 11 0] [bus htrans 1 0] hwrite [bus hsize 2 0] [bus hburst 2 0] [bus hprot 3 0] \
  [bus hwdata 31 0] hready hclk hreadyout [bus hrdata 31 0] hresp]
set top_pins_test_west [concat test_mode scan_en [bus scan_in 19 0]]
set top_pins_test_east [bus scan_out 19 0]

proc pin_column {pins layer x_fixed y_center pitch offset step} {
  set count [llength $pins]
  set y [expr {[snap_near [expr {$y_center - ($count - 1) * $step / 2.0}] $pitch] + $offset}]
  set positions {}
  foreach pin $pins {
    lappend positions [list $pin $layer [nm $x_fixed] [nm $y]]
    set y [expr {$y + $step}]
  }
  return $positions
}

proc pin_row {pins layer x_start step y_fixed} {
  set positions {}
  set x $x_start
  foreach pin $pins {
    lappend positions [list $pin $layer [nm $x] [nm $y_fixed]]
    set x [expr {$x + $step}]
  }
  return $positions
}

proc top_pin_positions {} {
  global top_pins_west top_pins_east top_pins_ahb top_pins_test_west top_pins_test_east
  global top_width top_pin_length die_center_x die_center_y
  global m4_pitch m4_offset m5_pitch m5_offset m7_pitch m7_offset
  set half [expr {$top_pin_length / 2}]
  set positions {}
  lappend positions {*}[pin_column $top_pins_west M4 $half $die_center_y $m4_pitch $m4_offset [expr {2 * $m4_pitch}]]
  lappend positions {*}[pin_column $top_pins_east M4 [expr {$top_width - $half}] $die_center_y $m4_pitch $m4_offset [expr {2 * $m4_pitch}]]

  set ahb_step [expr {2 * $m5_pitch}]
  set ahb_x [expr {[snap_near [expr {$die_center_x - ([llength $top_pins_ahb] - 1) * $ahb_step / 2.0}] $m5_pitch] + $m5_offset}]
  lappend positions {*}[pin_row $top_pins_ahb M5 $ahb_x $ahb_step $half]

  set test_step [expr {2 * $m7_pitch}]
  set clk_x [expr {[snap_near [expr {$die_center_x - $m7_offset}] $m7_pitch] + $m7_offset}]
  lappend positions [list clk M7 $clk_x $half]
  set x [expr {$clk_x - $test_step}]
  foreach pin [lreverse $top_pins_test_west] {
    set x [expr {$x - $test_step}]
    lappend positions [list $pin M7 [nm $x] $half]
  }
  lappend positions {*}[pin_row $top_pins_test_east M7 [expr {$clk_x + 2 * $test_step}] $test_step $half]
  return $positions
}
