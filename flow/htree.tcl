# Sourced by flow/cts.tcl at the top, ahead of the tree builder.

# The clock rises from its pin through the south channel to one buffer at the
# spine's south edge, and on to the centre. There the top's own registers
# take a free-running branch, and the H-tree gate drives a root buffer, a bar
# on M6 to two buffers mirrored about the centre line, and a leg on M7 from
# each of them north and south to the taps of two views.
set block [ord::get_db_block]
set db [ord::get_db]
set site [expr {round($site_width * 1000)}]
set center_x [expr {round($die_center_x * 1000)}]
set center_y [expr {round($die_center_y * 1000)}]

proc clock_row {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax]} {
      return $row
    }
  }
  error "no row at y = $y"
}

proc place_clock_cell {inst x y} {
  set row [clock_row $y]
  set row_x [[$row getBBox] xMin]
  set site [[$row getSite] getWidth]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$row_x + round(double($x - $row_x) / $site) * $site}] [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

proc new_clock_cell {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  place_clock_cell $inst $x $y
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc width_of {master_name} {
  return [[[ord::get_db] findMaster $master_name] getWidth]
}

# the gate
set gate [$block findInst $HTREE_GATE]
if {$gate eq "NULL"} {
  error "no H-tree gate $HTREE_GATE"
}
set clk_net [[$block findBTerm clk] getNet]
set gated_net [[$gate findITerm GCLK] getNet]
set row_height_dbu [expr {round($row_height * 1000)}]
set gate_width [[$gate getMaster] getWidth]
place_clock_cell $gate [expr {$center_x - $gate_width / 2}] [expr {$center_y + $row_height_dbu}]

# pin buffer and the split
set buffer_width [width_of $HTREE_BUFFER]
set pin_x [[[$block findBTerm clk] getBBox] xCenter]
set spine_bottom [expr {round($spine_lly * 1000)}]
set pin_buffer [new_clock_cell clk_pin_buffer $HTREE_BUFFER \
  [expr {$pin_x - $buffer_width / 2}] $spine_bottom]
set core_root [new_clock_cell clk_core_root $HTREE_BUFFER \
  [expr {$center_x - $buffer_width / 2}] [expr {$center_y - $row_height_dbu}]]
set spine_net [new_clock_net clk_spine]
set core_net [new_clock_net clk_core]
set core_sinks 0
foreach iterm [$clk_net getITerms] {
  if {[$iterm getInst] ne $gate} {
    $iterm disconnect
    $iterm connect $core_net
    incr core_sinks
  }
}
[$gate findITerm CLK] disconnect
[$pin_buffer findITerm A] connect $clk_net
[$pin_buffer findITerm Y] connect $spine_net
[$gate findITerm CLK] connect $spine_net
[$core_root findITerm A] connect $spine_net
[$core_root findITerm Y] connect $core_net

# h-tree
set views {}
foreach iterm [$gated_net getITerms] {
  if {[$iterm getInst] ne $gate} {
    lappend views $iterm
  }
}
if {[llength $views] != 4} {
  error "the H-tree gate drives [llength $views] pins besides its own, where four view taps are planned"
}
set root [new_clock_cell htree_root $HTREE_BUFFER [expr {$center_x - $buffer_width / 2}] $center_y]
set bar_offset [expr {round($HTREE_BAR_BUFFER_OFFSET * 1000 / $site_width / 1000) * $site}]
set west [new_clock_cell htree_west $HTREE_BUFFER [expr {$center_x - $bar_offset}] $center_y]
set east [new_clock_cell htree_east $HTREE_BUFFER [expr {$center_x + $bar_offset - $buffer_width}] $center_y]
set bar_net [new_clock_net htree_bar]
set west_net [new_clock_net htree_leg_west]
set east_net [new_clock_net htree_leg_east]
foreach iterm $views {
  $iterm disconnect
}
[$root findITerm A] connect $gated_net
[$root findITerm Y] connect $bar_net
[$west findITerm A] connect $bar_net
[$east findITerm A] connect $bar_net
[$west findITerm Y] connect $west_net
[$east findITerm Y] connect $east_net
foreach iterm $views {
  if {[[$iterm getBBox] xCenter] < $center_x} {
    $iterm connect $west_net
  } else {
    $iterm connect $east_net
  }
}
foreach net [list $west_net $east_net] {
  if {[llength [$net getITerms]] != 3} {
    error "[$net getName] drives [expr {[llength [$net getITerms]] - 1}] taps, where two are planned"
  }
}

# No net takes the name of a cell, which the extracted parasitics would not
# tell apart. The H-tree keeps to M6 and M7. Its cells and nets are kept out of every
# repair once the core branch is balanced.
set_net_routing -layers M6-M7 {htree_bar htree_leg_west htree_leg_east}
set htree_cells [list $gate $pin_buffer $core_root $root $west $east]
set htree_nets [list clk clk_spine [$gated_net getName] htree_bar htree_leg_west htree_leg_east]

foreach inst $htree_cells {
  set box [$inst getBBox]
  puts [format "htree: %s %s at %.3f %.3f, centre %.3f um from the centre line" [$inst getName] \
    [[$inst getMaster] getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    [expr {([$box xCenter] - $center_x) / 1000.0}]]
}
puts "htree: $core_sinks clock pins of the top on clk_core"
set HTREE_CLOCK_NETS [list clk_core hclk]
