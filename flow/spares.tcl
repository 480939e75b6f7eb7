# sourced by place.tcl after the scan chains are stitched, so that no spare
# flop joins a chain

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# rows and fixed cells
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
    [[$row getSite] getWidth] [lindex [$row getOrigin] 0]]
}
if {[llength $rows] == 0} {
  error "spares: the block has no rows"
}
set rows_x0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
set rows_y0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
set rows_x1 [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
set rows_y1 [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]

set blocked {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The top's clock stage places the H-tree's cells and the balance chain at
# fixed points: at the die centre, on the bar either side of it and at the
# spine's south edge below the clock pin. Groups keep clear of them.
if {$design eq "ccp_top"} {
  set keepout [expr {round($SPARE_CLOCK_KEEPOUT * $dbu)}]
  foreach {x y} [list $die_center_x $die_center_y \
      [expr {$die_center_x - $HTREE_BAR_BUFFER_OFFSET}] $die_center_y \
      [expr {$die_center_x + $HTREE_BAR_BUFFER_OFFSET}] $die_center_y $die_center_x $spine_lly] {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    lappend blocked [list [expr {$x - $keepout}] [expr {$y - $keepout}] [expr {$x + $keepout}] [expr {$y + $keepout}]]
  }
}

# group content
# The cells of a group are split into SPARE_GROUP_ROWS abutting rows of
# nearly equal width, which fit the channels between the SRAMs.
set group_masters {}
set total_width 0
foreach {kind name} [concat tielo $SPARE_TIE_LOW tiehi $SPARE_TIE_HIGH $SPARE_CELLS] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  lappend group_masters $kind $master
  incr total_width [$master getWidth]
}
set line_masters {}
set line {}
set line_width 0
set group_width 0
foreach {kind master} $group_masters {
  if {$line_width >= $total_width / $SPARE_GROUP_ROWS && [llength $line_masters] < $SPARE_GROUP_ROWS - 1} {
    lappend line_masters $line
    set group_width [expr {max($group_width, $line_width)}]
    set line {}
    set line_width 0
  }
  lappend line $kind $master
  incr line_width [$master getWidth]
}
lappend line_masters $line
set group_width [expr {max($group_width, $line_width)}]

# grid
# A staggered grid on the box of the rows, symmetric about both its centre
# lines, with lines on the centre lines and on the edges. Each half of the
# box is cut into whole steps, and every second crossing holds a group. A
# point of the box is then no farther than half the sum of the two steps
# from a group, which must not exceed SPARE_GRID_RADIUS. Of the step pairs
# that meet it, the one with the fewest groups is taken.
set centre_x [expr {($rows_x0 + $rows_x1) / 2}]
set centre_y [expr {($rows_y0 + $rows_y1) / 2}]
set half_x [expr {($rows_x1 - $rows_x0) / 2.0}]
set half_y [expr {($rows_y1 - $rows_y0) / 2.0}]
set radius [expr {$SPARE_GRID_RADIUS * $dbu}]
set anchors {}
for {set reach_y 1} {$half_y / $reach_y >= $radius / 4} {incr reach_y} {
  set room [expr {2 * $radius - $half_y / $reach_y}]
  if {$room <= 0} {
    continue
  }
  set reach [expr {int(ceil($half_x / $room))}]
  foreach parity {0 1} {
    set points {}
    for {set j [expr {-$reach_y}]} {$j <= $reach_y} {incr j} {
      for {set i [expr {-$reach}]} {$i <= $reach} {incr i} {
        if {($i + $j + $parity) % 2 == 0} {
          lappend points [list [expr {round($centre_x + $i * $half_x / $reach)}] \
            [expr {round($centre_y + $j * $half_y / $reach_y)}]]
        }
      }
    }
    if {$anchors eq "" || [llength $points] < [llength $anchors]} {
      set anchors $points
      set step_x [expr {$half_x / $reach}]
      set step_y [expr {$half_y / $reach_y}]
    }
  }
}
puts [format "spares: rows %.3f %.3f to %.3f %.3f, grid steps %.3f and %.3f um, %d grid points" \
  [expr {$rows_x0 / double($dbu)}] [expr {$rows_y0 / double($dbu)}] [expr {$rows_x1 / double($dbu)}] \
  [expr {$rows_y1 / double($dbu)}] [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] [llength $anchors]]

# The input buffers of the west and east pins are taken to the ends of the
# rows after placement, so groups keep SPARE_ROW_END_MARGIN um from the
# edges of the box of rows.
proc free_stretches {row} {
  global blocked SPARE_ROW_END_MARGIN dbu rows_x0 rows_x1
  set margin [expr {round($SPARE_ROW_END_MARGIN * $dbu)}]
  lassign $row x0 y0 x1 y1
  set stretches [list [list [expr {$x0 == $rows_x0 ? $x0 + $margin : $x0}] [expr {$x1 == $rows_x1 ? $x1 - $margin : $x1}]]]
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$by1 <= $y0 || $by0 >= $y1 || $bx1 <= $x0 || $bx0 >= $x1} {
      continue
    }
    set cut {}
    foreach stretch $stretches {
      lassign $stretch sx0 sx1
      if {$bx1 <= $sx0 || $bx0 >= $sx1} {
        lappend cut $stretch
        continue
      }
      if {$bx0 > $sx0} {
        lappend cut [list $sx0 $bx0]
      }
      if {$bx1 < $sx1} {
        lappend cut [list $bx1 $sx1]
      }
    }
    set stretches $cut
  }
  return $stretches
}

proc overlap {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
      set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$x1 > $x0} {
        lappend result [list $x0 $x1]
      }
    }
  }
  return $result
}

# The place nearest a point where SPARE_GROUP_ROWS stacked rows hold a whole
# group, as {distance x rows}, or an empty list.
proc free_slot {x y width} {
  global rows SPARE_GROUP_ROWS
  set best {}
  foreach row $rows {
    lassign $row x0 y0 x1 y1 orient site origin
    set stack [list $row]
    set stretches [free_stretches $row]
    while {[llength $stack] < $SPARE_GROUP_ROWS && [llength $stretches] > 0} {
      set top [lindex $stack end 3]
      set next {}
      foreach candidate $rows {
        if {[lindex $candidate 1] == $top && [lindex $candidate 6] == $origin && [lindex $candidate 5] == $site
            && [lindex $candidate 0] < $x1 && [lindex $candidate 2] > $x0} {
          set next $candidate
          break
        }
      }
      if {$next eq ""} {
        set stretches {}
        break
      }
      lappend stack $next
      set stretches [overlap $stretches [free_stretches $next]]
    }
    set centre_y [expr {($y0 + [lindex $stack end 3]) / 2}]
    foreach stretch $stretches {
      lassign $stretch sx0 sx1
      set first [expr {$origin + int(ceil(double($sx0 - $origin) / $site)) * $site}]
      set last [expr {$origin + int(floor(double($sx1 - $width - $origin) / $site)) * $site}]
      if {$last < $first} {
        continue
      }
      set start [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
      set start [expr {min(max($start, $first), $last)}]
      set distance [expr {abs($start + $width / 2 - $x) + abs($centre_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $start $stack]
      }
    }
  }
  return $best
}

# Largest distance from a point of the rows to the nearest group centre, as
# {distance x y}, along the lower edge, the middle and the upper edge of
# every row. Along a line each group gives a V of slopes +1 and -1, so the
# nearest distance peaks only at the ends of the row or where the Vs of two
# neighbouring groups cross.
proc worst_coverage {centres} {
  global rows
  set worst {0 0 0}
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    foreach y [list $y0 [expr {($y0 + $y1) / 2}] $y1] {
      set apexes [lsort -integer -index 0 [lmap centre $centres {
        list [lindex $centre 0] [expr {abs($y - [lindex $centre 1])}]
      }]]
      set candidates [list $x0 $x1]
      for {set k 1} {$k < [llength $apexes]} {incr k} {
        lassign [lindex $apexes [expr {$k - 1}]] xa ba
        lassign [lindex $apexes $k] xb bb
        set cross [expr {($xa + $xb + $bb - $ba) / 2}]
        if {$cross > $x0 && $cross < $x1} {
          lappend candidates $cross
        }
      }
      foreach x $candidates {
        set nearest {}
        foreach apex $apexes {
          set distance [expr {abs($x - [lindex $apex 0]) + [lindex $apex 1]}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
          }
        }
        if {$nearest > [lindex $worst 0]} {
          set worst [list $nearest $x $y]
        }
      }
    }
  }
  return $worst
}

# slots
# Grid points that fall on a macro or its halo move to the nearest free row
# stretch. Where that leaves a part of the rows farther than
# SPARE_DISTANCE from every group, a group is added at the worst point, until
# none is left. A point between the three lines that are measured is at most
# a quarter row height farther than the worst of them.
set slots {}
set centres {}
proc take_slot {x y} {
  global slots centres blocked group_width
  set slot [free_slot $x $y $group_width]
  if {$slot eq ""} {
    error "spares: no free row stretch near $x $y"
  }
  lassign $slot distance start stack
  set bottom [lindex $stack 0 1]
  set top [lindex $stack end 3]
  lappend slots [list $start $stack $x $y]
  lappend centres [list [expr {$start + $group_width / 2}] [expr {($bottom + $top) / 2}]]
  lappend blocked [list $start $bottom [expr {$start + $group_width}] $top]
}
foreach anchor $anchors {
  take_slot {*}$anchor
}
set grid_groups [llength $slots]
set limit [expr {round($SPARE_DISTANCE * $dbu)}]
while {1} {
  lassign [worst_coverage $centres] worst worst_x worst_y
  if {$worst + $row_height * $dbu / 4 <= $limit} {
    break
  }
  if {[llength $slots] >= $SPARE_MAX_GROUPS} {
    error "spares: [llength $slots] groups leave a row point [expr {$worst / double($dbu)}] um from the nearest"
  }
  puts [format "spares: %.2f um at %.2f %.2f, group added" [expr {$worst / double($dbu)}] \
    [expr {$worst_x / double($dbu)}] [expr {$worst_y / double($dbu)}]]
  take_slot $worst_x $worst_y
}

# groups
# Every input is tied to the group's TIELO. The TIEHI stands by with its
# output open for a change that needs a constant high.
set group 0
set gates {}
set tie_nets {}
set area 0
foreach slot $slots {
  lassign $slot start stack
  set prefix [format "spare_g%02d" $group]
  set low_net [odb::dbNet_create $block ${prefix}_low]
  lappend tie_nets ${prefix}_low
  foreach line $line_masters row $stack {
    set x $start
    foreach {kind master} $line {
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low_net
        }
      }
      if {$kind eq "tielo"} {
        [$inst findITerm L] connect $low_net
      }
      if {![$master isSequential]} {
        lappend gates $inst
      }
      $inst setOrient [lindex $row 4]
      $inst setLocation $x [lindex $row 1]
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  incr group
}

# The tree builder stops at a dont_touch flop, so the flops are left free.
# No repair sees a path through them, because their clocks are constant.
set_dont_touch [get_cells [lmap inst $gates {$inst getName}]]
set_dont_touch [get_nets $tie_nets]

set cells_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]] && ![string match spare_* [$inst getName]]} {
    set cells_area [expr {$cells_area + [$master getWidth] * [$master getHeight]}]
  }
}
lassign [worst_coverage $centres] worst worst_x worst_y
puts [format "spares: %d groups, %d on the grid and %d added, %d cells each, %.3f um wide" \
  $group $grid_groups [expr {$group - $grid_groups}] [expr {[llength $group_masters] / 2}] \
  [expr {$group_width / double($dbu)}]]
puts [format "spares: %.2f um2, %.2f%% of %.1f um2 of other standard cells" [expr {$area / double($dbu * $dbu)}] \
  [expr {100.0 * $area / $cells_area}] [expr {$cells_area / double($dbu * $dbu)}]]
puts [format "spares: farthest row point %.2f um from a group centre, at %.2f %.2f" \
  [expr {$worst / double($dbu)}] [expr {$worst_x / double($dbu)}] [expr {$worst_y / double($dbu)}]]
foreach slot $slots {
  lassign $slot start stack ax ay
  puts [format "spares: group at %.3f %.3f %s, grid point %.3f %.3f" [expr {$start / double($dbu)}] \
    [expr {[lindex $stack 0 1] / double($dbu)}] [lindex $stack 0 4] [expr {$ax / double($dbu)}] [expr {$ay / double($dbu)}]]
}
