# usage: DESIGN_NAME=ccp_top RESULTS_DIR=build/ccp_top router checks/idle_power.tcl, with
# POWER_DIR and, where they differ from the final views, POWER_TOP_NETLIST,
# POWER_TOP_SPEF, POWER_VIEW_NETLIST, POWER_VIEW_SPEF, POWER_WINDOWS,
# POWER_BUSY_SAIF and POWER_IDLE_SAIF in the environment

set check_dir [file dirname [file normalize [info script]]]
set env(CORNER) TC
source $check_dir/../flow/settings.tcl

set power_dir [env_or POWER_DIR build/checks/power]
set top_netlist [env_or POWER_TOP_NETLIST build/ccp_top/6_final.v]
set top_spef [env_or POWER_TOP_SPEF build/ccp_top/6_final.spef]
set view_netlist [env_or POWER_VIEW_NETLIST build/ccp_view/6_final.v]
set view_spef [env_or POWER_VIEW_SPEF build/ccp_view/6_final.spef]
set windows_log [env_or POWER_WINDOWS $power_dir/workload.log]
set saif_files [dict create busy [env_or POWER_BUSY_SAIF $power_dir/busy.saif] idle [env_or POWER_IDLE_SAIF $power_dir/idle.saif]]
set sdc_file [env_or SDC_FILE $check_dir/../constraints/ccp_top_func.sdc]

set views {u_view0 u_view1 u_view2 u_view3}
set gate_name u_clock_reset.u_htree_gate.u_cell
set ratio_limit 15.0
# goals of the 2.0 speed grade at 1.000 ns, beside the specification's limit:
# idle as release 1.2, and full load 1.2's 50.847 mW scaled to 1.0 GHz with
# 5% for repairs and upsizing
set idle_goal_mw 3.40
set busy_goal_mw 59.3
set clock_slew_limit 150.0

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

proc figure {name value unit} {
  puts "FIGURE $name $value $unit"
}

# A missing input fails the check and ends it.
proc stop {message} {
  global passed failed
  rule inputs 0 $message
  puts "$passed passed, $failed failed"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} {
    stop "$path is missing"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# windows
set log_text [read_text $windows_log]
if {[lindex [split [string trim $log_text] \n] end] ne "BENCH PASS"} {
  stop "$windows_log does not end in BENCH PASS"
}
set window {}
foreach name {busy_start_ns busy_end_ns idle_start_ns idle_end_ns} {
  if {![regexp -line "^FIGURE $name (\[0-9\]+\\.?\[0-9\]*)\$" $log_text -> value]} {
    stop "$windows_log has no FIGURE $name"
  }
  dict set window $name $value
}
dict set window busy [expr {[dict get $window busy_end_ns] - [dict get $window busy_start_ns]}]
dict set window idle [expr {[dict get $window idle_end_ns] - [dict get $window idle_start_ns]}]
figure busy_window_ns [format %.1f [dict get $window busy]] ns
figure idle_window_ns [format %.1f [dict get $window idle]] ns
rule windows [expr {[dict get $window busy] > 0 && [dict get $window idle] > 0 &&
                    [dict get $window idle_start_ns] >= [dict get $window busy_end_ns]}] \
  "busy from [dict get $window busy_start_ns] to [dict get $window busy_end_ns] ns,\
   idle from [dict get $window idle_start_ns] to [dict get $window idle_end_ns] ns"

# design
foreach path [list $view_netlist $top_netlist $view_spef $top_spef $sdc_file {*}[dict values $saif_files]] {
  if {![file readable $path]} {
    stop "$path is missing"
  }
}
foreach lib [lsearch -all -inline -not -glob [corner_libs TC] *ccp_view_*] {
  read_liberty $lib
}
read_verilog $view_netlist
read_verilog $top_netlist
link_design ccp_top
read_spef $top_spef
foreach view $views {
  read_spef -path $view $view_spef
}

# The SDC is read as before the tree, so at_mean_arrival searches no
# arrivals. The port budgets that it sets do not change power.
read_sdc $sdc_file
set period_ns [expr {[get_property [get_clocks clk] period] / 1000.0}]

# A top without its clock tree drives thousands of registers from one net,
# with slews of nanoseconds that inflate the registers' internal power. Such
# a netlist is judged with ideal clocks (POWER_IDEAL_CLOCKS=1) and its
# figures are estimates.
set ideal_clocks [env_or POWER_IDEAL_CLOCKS 0]
if {$ideal_clocks} {
  puts "clocks are ideal, so the figures are estimates"
} else {
  set_propagated_clock [all_clocks]
  set worst_slew 0.0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise])}]
  }
  rule clock_slew [expr {$worst_slew <= $clock_slew_limit}] \
    "worst slew at a register clock pin [format %.1f $worst_slew] ps, at most $clock_slew_limit ps"
}

# clock trees
proc is_buffer {cell} {
  return [regexp {^(BUF|INV|CKINV|HB)} [get_property [get_lib_cells -of_objects $cell] name]]
}

# The buffers and inverters that a net drives, and those behind them.
proc buffer_tree {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_hierarchical] || ![is_buffer $cell]} {
        continue
      }
      lappend found $cell
      lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
  return $found
}

set gate [get_cells -quiet $gate_name]
if {$gate eq ""} {
  stop "$top_netlist has no clock gate $gate_name"
}
set view_clock [get_full_name [get_nets -of_objects [get_pins $gate_name/GCLK]]]
set htree_cells [concat [list $gate] [buffer_tree [get_nets $view_clock]]]
set top_tree_cells {}
foreach port {clk hclk} {
  lappend top_tree_cells {*}[buffer_tree [get_nets -of_objects [get_ports $port]]]
}
figure htree_cells [llength $htree_cells] cells
figure top_clock_tree_cells [llength $top_tree_cells] cells

# The spare cells leak in both modes and are counted in every total. Their
# share is given apart.
set spare_cells [get_cells -quiet -hierarchical spare_g*]
figure spare_cells [llength $spare_cells] cells
rule spare_cells [expr {[llength $spare_cells] > 0}] "[llength $spare_cells] spare cells in the netlists, counted in the power"

# activity
# The file names nets. Each net's toggles and high time are given to every
# leaf pin on it. Ports of the SRAMs are left out with the SRAMs' power.
proc annotate {path} {
  global watched net_toggles
  set net_toggles [dict create]
  set channel [open $path]
  set scopes {}
  set leaf_depth -1
  set nets 0
  set matched 0
  set pins 0
  set toggles [dict create]
  set duration 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\(DURATION ([0-9]+)\)} $line -> duration]} {
      continue
    }
    if {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
      lappend scopes [string map {\\ {}} $name]
      if {$leaf_depth < 0 && [llength $scopes] > 2} {
        set cell [get_cells -quiet [join [lrange $scopes 2 end] /]]
        if {$cell eq "" || ![get_property $cell is_hierarchical]} {
          set leaf_depth [llength $scopes]
        }
      }
      continue
    }
    if {$line eq ")"} {
      if {[lindex $scopes end] ne "NET" && [llength $scopes] == $leaf_depth} {
        set leaf_depth -1
      }
      set scopes [lrange $scopes 0 end-1]
      continue
    }
    if {$line eq "(NET"} {
      lappend scopes NET
      continue
    }
    if {$leaf_depth >= 0 || $duration == 0} {
      continue
    }
    if {![regexp {^\((\S+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX ([0-9]+)\) \(TC ([0-9]+)\)\)$} $line -> name low high unknown count]} {
      continue
    }
    incr nets
    set name [join [concat [lrange $scopes 2 end-1] [list [string map {\\ {}} $name]]] /]
    if {$name in $watched} {
      dict set toggles $name $count
    }
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      continue
    }
    incr matched
    dict set net_toggles [get_full_name $net] $count
    set leaf [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"]
    if {[llength $leaf] > 0} {
      set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.0}]
      set_power_activity -pins $leaf -density [expr {double($count) / $duration}] -duty $duty
      incr pins [llength $leaf]
    }
  }
  close $channel
  return [dict create duration $duration nets $nets matched $matched pins $pins toggles $toggles]
}

# Sums of internal, switching, leakage and total power in W.
proc power_groups {} {
  with_output_to_variable text {report_power -format json -digits 4}
  set sums {0.0 0.0 0.0 0.0}
  set groups 0
  foreach {- group internal switching leakage total} [regexp -all -inline \
      {"(\w+)": \{\s*"internal": ([-0-9.e+]+),\s*"switching": ([-0-9.e+]+),\s*"leakage": ([-0-9.e+]+),\s*"total": ([-0-9.e+]+)} $text] {
    incr groups
    if {$group in {Macro Pad Total}} {
      continue
    }
    set sums [lmap sum $sums value [list $internal $switching $leakage $total] {expr {$sum + $value}}]
  }
  if {$groups == 0} {
    stop "report_power gave no groups"
  }
  return $sums
}

proc power_of {cells} {
  if {[llength $cells] == 0} {
    return 0.0
  }
  with_output_to_variable text [list report_power -instances $cells -format json -digits 4]
  set total 0.0
  set found 0
  foreach {- value} [regexp -all -inline {"total": ([-0-9.e+]+)} $text] {
    set total [expr {$total + $value}]
    incr found
  }
  if {$found != [llength $cells]} {
    stop "report_power gave $found of [llength $cells] cells"
  }
  return $total
}

proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

# The top's unit of a cell is the first part of its name. Clock and repair
# buffers carry no unit.
proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+[0-9]*)[./]} $name -> unit]} {
    return $unit
  }
  return other
}

# Registers and gates that a clock buffer reaches, through buffers and gates.
proc clock_sinks {cell} {
  set sinks {}
  set nets [list [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set sink [get_cells -of_objects $pin]
      if {[get_property $sink is_hierarchical]} {
        lappend sinks [get_full_name $sink]
        continue
      }
      set master [get_property [get_lib_cells -of_objects $sink] name]
      if {[is_buffer $sink] || [string match ICG* $master]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $sink -filter "direction == output"]]
      }
      if {![is_buffer $sink]} {
        lappend sinks [get_full_name $sink]
      }
    }
  }
  return $sinks
}

# Power of the top's standard cells by unit, of its clock buffers by the branch
# that they feed, and the registers that take clock edges, by unit, for the
# idle window and, to trace full load, the busy window.
# The clock buffers are those of the free trees and of every tree behind a
# gate of the top. A buffer whose sinks lie in more than one unit belongs to
# the trunk.
proc breakdown {mode} {
  global views net_toggles top_tree_cells htree_cells gate_name
  set clock_buffers $top_tree_cells
  foreach gate [get_cells -quiet *] {
    if {[get_property $gate is_hierarchical] || [get_full_name $gate] eq $gate_name} {
      continue
    }
    if {[string match ICG* [get_property [get_lib_cells -of_objects $gate] name]]} {
      lappend clock_buffers {*}[buffer_tree [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]
    }
  }
  set skipped [dict create]
  foreach cell [concat $clock_buffers $htree_cells] {
    dict set skipped [get_full_name $cell] 1
  }

  set groups [dict create]
  foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical] || [dict exists $skipped [get_full_name $cell]]} {
      continue
    }
    if {[regexp {^fake} [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    dict lappend groups [unit_of [get_full_name $cell]] $cell
  }
  foreach view $views {
    set cells {}
    foreach cell [get_cells $view/*] {
      if {![get_property $cell is_hierarchical] && ![regexp {^fake} [get_property [get_lib_cells -of_objects $cell] name]]} {
        lappend cells $cell
      }
    }
    dict set groups $view $cells
  }
  foreach unit [lsort [dict keys $groups]] {
    figure ${mode}_unit_${unit}_uw [format %.2f [expr {[power_of [dict get $groups $unit]] * 1e6}]] uW
  }

  set branches [dict create]
  foreach cell $clock_buffers {
    set units [lsort -unique [lmap sink [clock_sinks $cell] {unit_of $sink}]]
    set branch [expr {[llength $units] == 1 ? [lindex $units 0] : "trunk"}]
    dict lappend branches $branch $cell
  }
  foreach branch [lsort [dict keys $branches]] {
    set cells [dict get $branches $branch]
    figure ${mode}_tree_${branch}_uw [format %.2f [expr {[power_of $cells] * 1e6}]] "uW, [llength $cells] buffers"
  }

  set clocked [dict create]
  set total [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[lsearch -exact $views [lindex [split $name /] 0]] >= 0} {
      continue
    }
    set unit [unit_of $name]
    dict incr total $unit
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[dict exists $net_toggles $net] && [dict get $net_toggles $net] > 0} {
      dict incr clocked $unit
    }
  }
  foreach unit [lsort [dict keys $total]] {
    set count [expr {[dict exists $clocked $unit] ? [dict get $clocked $unit] : 0}]
    figure ${mode}_clocked_registers_$unit $count "of [dict get $total $unit]"
  }
}

set watched [list clk hclk $view_clock {*}[lmap view $views {string cat $view /clk}]]
set all_pins [llength [get_pins -hierarchical -quiet * -filter "is_hierarchical == 0"]]
set power [dict create]
foreach mode {busy idle} {
  set path [dict get $saif_files $mode]
  set activity [annotate $path]
  set length [dict get $window $mode]
  set duration_ns [expr {[dict get $activity duration] / 1000.0}]
  rule ${mode}_duration [expr {abs($duration_ns - $length) <= 1.0}] \
    "$path spans [format %.1f $duration_ns] ns of a [format %.1f $length] ns window"
  if {$duration_ns <= 0} {
    stop "$path has no duration"
  }

  set nets [dict get $activity nets]
  set matched [dict get $activity matched]
  figure ${mode}_nets_matched $matched "of $nets"
  figure ${mode}_pins_annotated [dict get $activity pins] "of $all_pins"
  rule ${mode}_annotation [expr {$nets > 0 && $matched >= 0.99 * $nets && [dict get $activity pins] >= 0.99 * $all_pins}] \
    "$matched of $nets nets and [dict get $activity pins] of $all_pins leaf pins annotated"

  # clocks
  set toggles [dict get $activity toggles]
  set full_rate [expr {2 * floor($length / $period_ns) - 2}]
  set clk_toggles [expr {[dict exists $toggles clk] ? [dict get $toggles clk] : -1}]
  rule ${mode}_clk [expr {$clk_toggles >= $full_rate}] "clk toggles $clk_toggles times, at least [format %.0f $full_rate] expected"
  foreach net [concat [list $view_clock] [lmap view $views {string cat $view /clk}]] {
    set count [expr {[dict exists $toggles $net] ? [dict get $toggles $net] : -1}]
    if {$mode eq "busy"} {
      rule busy_view_clock [expr {$count > 0}] "$net toggles $count times"
    } else {
      rule idle_view_clock [expr {$count == 0}] "$net toggles $count times"
    }
  }

  lassign [power_groups] internal switching leakage total
  foreach {name value} [list internal $internal switching $switching leakage $leakage total $total] {
    figure ${mode}_${name}_mw [mw $value] mW
  }
  dict set power $mode $total
  set spare_power [power_of $spare_cells]
  figure ${mode}_spare_uw [format %.3f [expr {$spare_power * 1e6}]] uW
  figure ${mode}_spare_share_pct [format %.4f [expr {$total > 0 ? 100.0 * $spare_power / $total : 0.0}]] %
  if {$mode eq "idle"} {
    set htree [power_of $htree_cells]
    set top_tree [power_of $top_tree_cells]
  }
  breakdown $mode
}

# result
set busy [dict get $power busy]
set idle [dict get $power idle]
if {$busy <= 0} {
  stop "no busy power"
}
set ratio [expr {100.0 * $idle / $busy}]
figure idle_ratio_pct [format %.2f $ratio] %
figure htree_idle_uw [format %.2f [expr {$htree * 1e6}]] uW
figure htree_idle_share_pct [format %.2f [expr {100.0 * $htree / $idle}]] %
figure top_clock_tree_idle_uw [format %.2f [expr {$top_tree * 1e6}]] uW
figure top_clock_tree_idle_share_pct [format %.2f [expr {100.0 * $top_tree / $idle}]] %
rule idle_ratio [expr {$ratio <= $ratio_limit}] \
  "idle [mw $idle] mW is [format %.2f $ratio]% of busy [mw $busy] mW, at most $ratio_limit%"
rule idle_goal [expr {$idle * 1e3 <= $idle_goal_mw}] "idle [mw $idle] mW, at most $idle_goal_mw mW"
rule busy_goal [expr {$busy * 1e3 <= $busy_goal_mw}] "busy [mw $busy] mW, at most $busy_goal_mw mW"

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
