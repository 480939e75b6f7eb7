# usage: make check-cells, or [TOP_DEF VIEW_DEF HOLD_PREFIX=hold] tclsh checks/cell_mix.tcl

set check_dir [file dirname [file normalize [info script]]]
set root [file dirname $check_dir]
foreach {name value} [list DESIGN_NAME ccp_top RESULTS_DIR $root/build/ccp_top] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source $root/flow/settings.tcl

set passed 0
set failed 0
proc rule {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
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

proc percent {part whole} {
  if {$whole == 0} {
    return 0.0
  }
  return [expr {100.0 * $part / $whole}]
}

set defs [dict create \
  ccp_top [env_or TOP_DEF $results_dir/6_final.def] \
  ccp_view [env_or VIEW_DEF $view_dir/6_final.def]]
set hold_prefix [env_or HOLD_PREFIX hold]

# cell sizes
set sizes [dict create]
foreach lef $cell_lefs {
  if {[catch {open $lef} channel]} {
    rule cell_lefs 0 "cannot read $lef"
    finish
  }
  set master ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
      continue
    }
    if {$master ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
      dict set sizes $master [expr {$width * $height}]
      set master ""
    }
  }
  close $channel
}
rule cell_lefs [expr {[dict size $sizes] > 0}] "[dict size $sizes] cell sizes from [llength $cell_lefs] LEF files"

# components of each level
# Fill, tap and decap cells are physical only. The SRAMs and the views are
# counted apart from the standard cells, and the spare cells (spare_g<n>_*)
# are counted with them and as a class of their own.
set levels {}
foreach level {ccp_view ccp_top} {
  set path [dict get $defs $level]
  set tally [dict create cells 0 area 0.0 slvt 0 lvt 0 hold 0 hold_area 0.0 hold_masters {} \
    hold_names {} other_hold {} spares 0 spare_area 0.0 spare_hold {} srams 0 views 0 physical 0 unknown {}]
  if {[catch {open $path} channel]} {
    rule $level.def 0 "cannot read $path"
    continue
  }
  set declared -1
  set found 0
  set closed 0
  set inside 0
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      if {[regexp {^COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
        set inside 1
      }
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      set closed 1
      break
    }
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      continue
    }
    incr found
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
      dict incr tally physical
    } elseif {$master eq "ccp_view"} {
      dict incr tally views
    } elseif {[regexp {^fake(ram|regfile)_} $master]} {
      dict incr tally srams
    } elseif {![dict exists $sizes $master]} {
      dict lappend tally unknown $master
    } else {
      set area [dict get $sizes $master]
      dict incr tally cells
      dict set tally area [expr {[dict get $tally area] + $area}]
      if {[string match *_SL $master]} {
        dict incr tally slvt
      } elseif {[string match *_L $master]} {
        dict incr tally lvt
      }
      if {[regexp {^spare_g\d+_} $name]} {
        dict incr tally spares
        dict set tally spare_area [expr {[dict get $tally spare_area] + $area}]
      }
      if {[string match $hold_prefix* $name]} {
        if {[string match *spare* $name]} {
          dict lappend tally spare_hold $name
        }
        if {![string match BUF* $master]} {
          dict lappend tally other_hold "$name ($master)"
        }
        dict incr tally hold
        dict set tally hold_area [expr {[dict get $tally hold_area] + $area}]
        set hold_masters [dict get $tally hold_masters]
        dict incr hold_masters $master
        dict set tally hold_masters $hold_masters
        set pattern [regsub -all {\d+} $name <n>]
        if {$pattern ni [dict get $tally hold_names]} {
          dict lappend tally hold_names $pattern
        }
      }
    }
  }
  close $channel
  set complete [expr {$closed && $found == $declared && $found > 0}]
  rule $level.def $complete "$found of $declared components read from $path[expr {$closed ? "" : ", no END COMPONENTS"}]"
  set unknown [lsort -unique [dict get $tally unknown]]
  rule $level.masters [expr {[llength $unknown] == 0}] "[llength $unknown] masters without a cell size[first_few $unknown]"
  if {!$complete || [llength $unknown]} {
    continue
  }
  dict set levels $level $tally

  dict with tally {
    puts [format "%s: %d cells, %.1f um2, %d LVT (%.1f%%), %d SLVT (%.1f%%), %d SRAMs, %d fill and tap cells" \
      $level $cells $area $lvt [percent $lvt $cells] $slvt [percent $slvt $cells] $srams $physical]
    if {$hold} {
      set masters [lmap {master count} [lsort -stride 2 $hold_masters] {string cat $master " " $count}]
      puts [format "%s: %d hold buffers named %s, %.1f um2 (%.2f%%), masters %s" $level $hold \
        [join $hold_names {, }] $hold_area [percent $hold_area $area] [join $masters {, }]]
    } else {
      puts "$level: no hold buffers named $hold_prefix*"
    }
    rule $level.hold_cells [expr {[llength $other_hold] == 0}] \
      "[llength $other_hold] cells named $hold_prefix* that are no buffers[first_few $other_hold]"
    puts [format "%s: %d spare cells, %.1f um2 (%.2f%% of the standard-cell area)" $level $spares $spare_area \
      [percent $spare_area $area]]
    rule $level.spare_cells [expr {[llength $spare_hold] == 0}] \
      "[llength $spare_hold] spare cells counted as hold buffers[first_few $spare_hold]"
  }
}
if {[dict size $levels] != 2} {
  finish
}

# clock gates
# Each level's nets are read from its DEF. A flop counts as gated when its
# clock pin is reached from a clock gate's output through buffers and
# inverters only. The H-tree gate, which stops all of a view, is counted
# apart, and every other gate's test enable must come from scan_en through
# buffers alone.
proc read_nets {path} {
  set masters [dict create]
  set loads [dict create]
  set drivers [dict create]
  set ports [dict create]
  set channel [open $path]
  set section ""
  set entry ""
  while {[gets $channel line] >= 0} {
    if {$section eq ""} {
      if {[regexp {^COMPONENTS\s} $line]} {
        set section components
      } elseif {[regexp {^NETS\s} $line]} {
        set section nets
      }
      continue
    }
    if {[string match "END *" $line]} {
      set section ""
      continue
    }
    if {$section eq "components"} {
      if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        dict set masters [string map {\\ {}} $name] $master
      }
      continue
    }
    if {[regexp {^\s*-\s+(\S+)(.*)$} $line -> net rest]} {
      set entry [string map {\\ {}} $net]
      set open 1
      set line $rest
    }
    if {$entry eq "" || !$open} {
      continue
    }
    set cut [string first " + " " $line"]
    if {$cut >= 0} {
      set line [string range $line 0 [expr {$cut - 1}]]
      set open 0
    }
    if {[string first ";" $line] >= 0} {
      set open 0
    }
    foreach {- inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $line] {
      set inst [string map {\\ {}} $inst]
      if {$inst eq "PIN"} {
        dict set ports $entry $pin
      } elseif {$pin in {Y GCLK QN Q}} {
        dict set drivers $entry [list $inst $pin]
      } else {
        dict lappend loads $entry [list $inst $pin]
      }
    }
  }
  close $channel
  return [list $masters $loads $drivers $ports]
}

proc unit_of {name} {
  if {[string first . $name] < 0} {
    return "(own)"
  }
  return [regsub {\[.*$} [lindex [split $name .] 0] {}]
}

set gating_ok 1
foreach level {ccp_view ccp_top} {
  set path [dict get $defs $level]
  if {[catch {read_nets $path} nets]} {
    rule $level.nets 0 "cannot read the nets of $path: $nets"
    set gating_ok 0
    continue
  }
  lassign $nets masters loads drivers ports
  set pin_net [dict create]
  dict for {net pins} $loads {
    foreach pin $pins {
      dict set pin_net [join $pin /] $net
    }
  }
  set output_net [dict create]
  dict for {net driver} $drivers {
    dict set output_net [join $driver /] $net
  }
  set flops {}
  set gates {}
  set spare_flops 0
  dict for {name master} $masters {
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} $master] && [regexp {^spare_g\d+_} $name]} {
      incr spare_flops
    } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
      lappend flops $name
    } elseif {[string match ICG* $master]} {
      lappend gates $name
    }
  }
  rule $level.nets [expr {[dict size $loads] > 0 && [llength $flops] > 0}] \
    "[dict size $loads] nets and [llength $flops] flops read from $path"

  set gated [dict create]
  set bad_enables {}
  set htree_gates 0
  foreach gate $gates {
    set test_net [dict get $pin_net $gate/SE]
    while {![dict exists $ports $test_net] && [dict exists $drivers $test_net]} {
      lassign [dict get $drivers $test_net] driver pin
      if {![string match BUF* [dict get $masters $driver]] || ![dict exists $pin_net $driver/A]} {
        break
      }
      set test_net [dict get $pin_net $driver/A]
    }
    set source [expr {[dict exists $ports $test_net] ? [dict get $ports $test_net] : "-"}]
    if {$gate eq "$HTREE_GATE"} {
      incr htree_gates
      if {$source ne "test_mode"} {
        lappend bad_enables "$gate on $source"
      }
      continue
    }
    if {$source ne "scan_en"} {
      lappend bad_enables "$gate on $source"
    }
    set frontier {}
    if {[dict exists $output_net $gate/GCLK]} {
      lappend frontier [dict get $output_net $gate/GCLK]
    }
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      if {![dict exists $loads $net]} {
        continue
      }
      foreach load [dict get $loads $net] {
        lassign $load inst pin
        set master [dict get $masters $inst]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          if {[dict exists $output_net $inst/Y]} {
            lappend frontier [dict get $output_net $inst/Y]
          }
        } elseif {$pin eq "CLK" && [regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
          dict set gated $inst $gate
        }
      }
    }
  }
  rule $level.gate_test_enables [expr {[llength $bad_enables] == 0}] \
    "[expr {[llength $gates] - $htree_gates}] register clock gates on scan_en, $htree_gates H-tree gate on test_mode, [llength $bad_enables] others[first_few $bad_enables]"

  set per_unit [dict create]
  foreach flop $flops {
    set unit [unit_of $flop]
    if {![dict exists $per_unit $unit]} {
      dict set per_unit $unit {0 0}
    }
    lassign [dict get $per_unit $unit] total behind
    dict set per_unit $unit [list [incr total] [expr {$behind + [dict exists $gated $flop]}]]
  }
  puts [format "%s: %d of %d flops (%.1f%%) behind %d clock gates of their own, %d spare flops apart" $level \
    [dict size $gated] [llength $flops] [percent [dict size $gated] [llength $flops]] \
    [expr {[llength $gates] - $htree_gates}] $spare_flops]
  foreach unit [lsort [dict keys $per_unit]] {
    lassign [dict get $per_unit $unit] total behind
    puts [format "%s:   %-14s %5d of %5d flops gated (%.1f%%)" $level $unit $behind $total [percent $behind $total]]
  }
  dict set levels $level gated [dict size $gated]
  dict set levels $level flops [llength $flops]
}
if {$gating_ok} {
  set design_flops [expr {[dict get $levels ccp_top flops] + 4 * [dict get $levels ccp_view flops]}]
  set design_gated [expr {[dict get $levels ccp_top gated] + 4 * [dict get $levels ccp_view gated]}]
  puts [format "design: %d of %d flops (%.1f%%) behind clock gates of their own" \
    $design_gated $design_flops [percent $design_gated $design_flops]]
}

# whole design
set top [dict get $levels ccp_top]
set view [dict get $levels ccp_view]
rule views [expr {[dict get $top views] == 4}] "[dict get $top views] instances of ccp_view in the top"
set copies 4
foreach figure {cells area lvt slvt hold hold_area spare_area} {
  set whole($figure) [expr {[dict get $top $figure] + $copies * [dict get $view $figure]}]
}
puts [format "design: %d cells, %.1f um2 of standard cells, the top and four views" $whole(cells) $whole(area)]

# The shares of hold buffers leave the spare cells out of the standard-cell
# area, which they would otherwise dilute. The share with them is given too.
set hold_share [percent $whole(hold_area) [expr {$whole(area) - $whole(spare_area)}]]
rule hold_area [expr {$hold_share < 10}] \
  [format "%d hold buffers, %.1f um2, %.2f%% of the standard-cell area without spares (%.2f%% with them), under 10%%" \
    $whole(hold) $whole(hold_area) $hold_share [percent $whole(hold_area) $whole(area)]]
# goal of the 2.0 speed grade: the same limit for each level alone
foreach level {ccp_view ccp_top} {
  set area [dict get $levels $level area]
  set hold_area [dict get $levels $level hold_area]
  set level_share [percent $hold_area [expr {$area - [dict get $levels $level spare_area]}]]
  rule $level.hold_area [expr {$level_share < 10}] \
    [format "%.1f um2 of hold buffers, %.2f%% of the level's own standard-cell area without spares (%.2f%% with them), under 10%%" \
      $hold_area $level_share [percent $hold_area $area]]
}
# goal of release 2.1: the top at most 9% alone
set area [dict get $levels ccp_top area]
set hold_area [dict get $levels ccp_top hold_area]
set top_share [percent $hold_area [expr {$area - [dict get $levels ccp_top spare_area]}]]
rule ccp_top.hold_goal [expr {$top_share <= 9}] \
  [format "%.2f%% of the top's own standard-cell area without spares in hold buffers, at most 9%%" $top_share]
set slvt_share [percent $whole(slvt) $whole(cells)]
puts [format "design: %d LVT cells (%.2f%%), %d SLVT cells (%.2f%%)" $whole(lvt) [percent $whole(lvt) $whole(cells)] \
  $whole(slvt) $slvt_share]
rule slvt_share [expr {$slvt_share <= 35}] \
  [format "%d SLVT cells, %.2f%% of the cells, at most 35%%" $whole(slvt) $slvt_share]

finish
