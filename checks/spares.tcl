# usage: make check-spares, or DESIGN_NAME=LEVEL RESULTS_DIR=DIR ODB_FILE=F.odb $(PNR) checks/spares.tcl

set check_dir [file dirname [file normalize [info script]]]
set root [file dirname $check_dir]
source $root/flow/settings.tcl

set passed 0
set failed 0
proc rule {name ok detail} {
  global passed failed design
  if {$ok} {
    incr passed
    puts "PASS $design.$name: $detail"
  } else {
    incr failed
    puts "FAIL $design.$name: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc first_few {names} {
  if {![llength $names]} {
    return ""
  }
  return " ([join [lrange $names 0 4] {, }])"
}

set odb_file [env_or ODB_FILE $results_dir/6_final.odb]
if {![file exists $odb_file]} {
  rule database 0 "$odb_file is missing"
  finish
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
rule database 1 "read $odb_file"

# groups
set expected [dict create tielo $SPARE_TIE_LOW tiehi $SPARE_TIE_HIGH {*}$SPARE_CELLS]
set groups [dict create]
set spares {}
set strays {}
set cell_area 0
set spare_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^spare_(g\d+)_(\w+)$} [$inst getName] -> group kind]} {
    dict lappend groups $group [list $kind $inst]
    lappend spares $inst
    set spare_area [expr {$spare_area + $area}]
  } elseif {[string match spare* [$inst getName]]} {
    lappend strays [$inst getName]
  }
}
rule names [expr {[llength $strays] == 0}] "[llength $strays] cells named spare* outside the spare_g<n>_<kind> pattern[first_few $strays]"

set bad_mix {}
foreach group [lsort [dict keys $groups]] {
  set found [dict create]
  foreach member [dict get $groups $group] {
    lassign $member kind inst
    dict set found $kind [[$inst getMaster] getName]
  }
  foreach kind [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
    set want [expr {[dict exists $expected $kind] ? [dict get $expected $kind] : "none"}]
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : "none"}]
    if {$want ne $have} {
      lappend bad_mix "$group $kind $have, planned $want"
    }
  }
}
set mix {}
foreach {kind master} $expected {
  lappend mix [regsub {_ASAP7_75t_} $master _]
}
rule groups [expr {[dict size $groups] > 0 && [llength $bad_mix] == 0}] \
  "[dict size $groups] groups of [dict size $expected] cells ([join $mix {, }]), [llength $bad_mix] cells off the mix[first_few $bad_mix]"

set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
rule area [expr {[dict size $groups] > 0 && $share <= $SPARE_AREA_PERCENT}] \
  [format "%.2f um2 of spares, %.2f%% of %.1f um2 of standard cells, at most %.1f%%" \
    [expr {$spare_area / double($dbu * $dbu)}] $share [expr {$cell_area / double($dbu * $dbu)}] $SPARE_AREA_PERCENT]

# placement
# A group is fixed and compact: its cells fill SPARE_GROUP_ROWS abutting rows
# and no more width than the group's widest row.
set centres {}
set loose {}
set total_width 0
set widest 0
foreach {kind master} $expected {
  set cell [[ord::get_db] findMaster $master]
  if {$cell ne "NULL"} {
    incr total_width [$cell getWidth]
    set widest [expr {max($widest, [$cell getWidth])}]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach group [lsort [dict keys $groups]] {
  set x0 {}
  foreach member [dict get $groups $group] {
    lassign $member kind inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend loose "$group $kind [$inst getPlacementStatus]"
    }
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  if {$y1 - $y0 > $SPARE_GROUP_ROWS * $row_height || $x1 - $x0 > $total_width / $SPARE_GROUP_ROWS + $widest} {
    lappend loose [format "%s spread over %.2f x %.2f um" $group [expr {($x1 - $x0) / double($dbu)}] \
      [expr {($y1 - $y0) / double($dbu)}]]
  }
  lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $group]
}
rule placement [expr {[llength $centres] > 0 && [llength $loose] == 0}] \
  "[llength $centres] groups fixed and compact, [llength $loose] not[first_few $loose]"

# coverage
# The distance from a row to the groups is exact along the lower edge, the
# middle and the upper edge of each row: along a line every group gives a V
# of slopes +1 and -1, and the envelope of the Vs peaks only where two
# neighbours cross or at the ends of the row. Between the three lines a
# point is at most a quarter row height farther.
proc envelope {x apexes} {
  set nearest {}
  foreach apex $apexes {
    set distance [expr {abs($x - [lindex $apex 0]) + [lindex $apex 1]}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}
set worst {0 0 0}
set rows 0
foreach row [$block getRows] {
  incr rows
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  foreach y [list [$box yMin] [expr {([$box yMin] + [$box yMax]) / 2}] [$box yMax]] {
    if {![llength $centres]} {
      break
    }
    set apexes {}
    foreach centre $centres {
      lappend apexes [list [lindex $centre 0] [expr {abs($y - [lindex $centre 1])}]]
    }
    set apexes [lsort -integer -index 0 $apexes]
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
      set distance [envelope $x $apexes]
      if {$distance > [lindex $worst 0]} {
        set worst [list $distance $x $y]
      }
    }
  }
}
lassign $worst distance worst_x worst_y
set bound [expr {$distance + $row_height / 4.0}]
rule distance [expr {$rows > 0 && [llength $centres] > 0 && $bound <= $SPARE_DISTANCE * $dbu}] \
  [format "farthest point of %d rows %.2f um (Manhattan) from a group centre, at %.2f %.2f, at most %.2f um between the lines, limit %.1f um" \
    $rows [expr {$distance / double($dbu)}] [expr {$worst_x / double($dbu)}] [expr {$worst_y / double($dbu)}] \
    [expr {$bound / $dbu}] $SPARE_DISTANCE]

# ties, outputs and dont_touch
# Every signal input of a spare is on a net driven by a tie cell of its own
# group, and that net carries spare inputs alone. Outputs stay open.
set untied {}
set shared {}
set driven {}
set touchable {}
set clocked {}
set tie_nets [dict create]
foreach inst $spares {
  regexp {^spare_(g\d+)_} [$inst getName] -> group
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin "[$inst getName]/[$mterm getName]"
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        lappend untied "$pin [expr {$net eq "NULL" ? "open" : "on [$net getName]"}]"
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp "^spare_${group}_tie(lo|hi)$" [[$driver getInst] getName]]
          || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        lappend untied "$pin on [$net getName]"
      }
      if {[$net getSigType] eq "CLOCK"} {
        lappend clocked "$pin on [$net getName]"
      }
      dict set tie_nets [$net getName] $net
    } elseif {$net ne "NULL" && ![string match TIE* [[$inst getMaster] getName]]} {
      if {[$net getITermCount] > 1 || [llength [$net getBTerms]] > 0} {
        lappend driven "$pin on [$net getName]"
      }
    }
  }
  if {![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
    lappend touchable [$inst getName]
  }
}
dict for {name net} $tie_nets {
  foreach iterm [$net getITerms] {
    if {![string match spare_* [[$iterm getInst] getName]]} {
      lappend shared "$name reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend shared "$name reaches a port"
  }
  if {![$net isDoNotTouch]} {
    lappend touchable $name
  }
}
rule ties [expr {[llength $spares] > 0 && [llength $untied] == 0 && [llength $shared] == 0}] \
  "[dict size $tie_nets] tie nets, [llength $untied] spare inputs not on their group's tie cell[first_few $untied], [llength $shared] tie nets reaching other cells[first_few $shared]"
rule outputs [expr {[llength $spares] > 0 && [llength $driven] == 0}] \
  "[llength $driven] spare outputs that drive a load[first_few $driven]"
rule clocks [expr {[llength $spares] > 0 && [llength $clocked] == 0}] \
  "[llength $clocked] spare inputs on a clock net[first_few $clocked]"
rule dont_touch [expr {[llength $spares] > 0 && [llength $touchable] == 0}] \
  "every spare gate, tie cell and tie net dont_touch in the database but for the flops, [llength $touchable] not[first_few $touchable]"

set kinds [dict create]
foreach group [dict keys $groups] {
  foreach member [dict get $groups $group] {
    dict incr kinds [lindex $member 0]
  }
}
puts [format "%s: %d groups, %d spare cells (%s), %.2f um2, %.2f%%, farthest row point %.2f um" $design \
  [dict size $groups] [llength $spares] [join [lmap {kind count} $kinds {string cat $kind " " $count}] {, }] \
  [expr {$spare_area / double($dbu * $dbu)}] $share [expr {$distance / double($dbu)}]]
foreach centre $centres {
  lassign $centre x y group
  puts [format "%s: group %s centre %.3f %.3f" $design $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
finish
