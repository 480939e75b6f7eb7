# usage: make check-clocks, or the router's $(PNR) checks/clock_arrivals.tcl with
# CORNER=WC|BC [TOP_NETLIST TOP_SPEF VIEW_NETLIST VIEW_SPEF REPORT_DIR]

set check_dir [file dirname [file normalize [info script]]]
set root [file dirname $check_dir]
foreach {name value} [list DESIGN_NAME ccp_top RESULTS_DIR $root/build/ccp_top] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source $root/flow/settings.tcl
set_thread_count [env_or NUM_CORES 4]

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

proc ps {value} {
  return [format %.1f $value]
}

# inputs
set top_netlist [env_or TOP_NETLIST $results_dir/6_final.v]
set top_spef [env_or TOP_SPEF $results_dir/6_final.spef]
set view_netlist [env_or VIEW_NETLIST $view_dir/6_final.v]
set view_spef [env_or VIEW_SPEF $view_dir/6_final.spef]
set report_dir [env_or REPORT_DIR $root/build/checks/timing]
set views {u_view0 u_view1 u_view2 u_view3}
file mkdir $report_dir

set missing {}
foreach path [list $top_netlist $top_spef $view_netlist $view_spef] {
  if {![file isfile $path]} {
    lappend missing $path
  }
}
rule inputs [expr {[llength $missing] == 0}] "netlists and parasitics of both levels[expr {[llength $missing] ? ", missing $missing" : ""}]"
if {[llength $missing]} {
  finish
}

# flat design in mode func
foreach lib [corner_libs $corner] {
  if {![string match */ccp_view_*.lib $lib]} {
    read_liberty $lib
  }
}
proc read_parasitics {} {
  global top_spef view_spef views
  read_spef $top_spef
  foreach view $views {
    read_spef -path $view $view_spef
  }
}
if {[catch {
  read_verilog $view_netlist
  read_verilog $top_netlist
  link_design ccp_top
  read_parasitics
  set ::clock_tree_built 1
  read_sdc $root/constraints/ccp_top_func.sdc
  set_propagated_clock [all_clocks]
  read_parasitics
} message]} {
  rule load 0 "flat design: [lindex [split $message \n] 0]"
  finish
}

# Arrivals are taken midway between early and late, which takes the 5% OCV
# derates out again, as the port budgets of the constraints do. The late
# figure is printed beside the insertion delay.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return {}
  }
  return [list [expr {($early + $late) / 2}] $late]
}

proc first_few {names} {
  if {![llength $names]} {
    return ""
  }
  return " ([join [lrange $names 0 4] {, }])"
}

proc spread {times} {
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

# The limits hold at SS. At FF the same figures are printed for information.
set apply_limits [expr {$corner eq "WC"}]

# taps
# The tap is the first cell inside the view on its clock net, the root buffer
# of the view's own tree.
set taps {}
foreach view $views {
  set net [get_nets -quiet $view/clk]
  set loads {}
  if {$net ne ""} {
    set loads [get_pins -quiet -filter "direction == input" -of_objects $net]
  }
  set times {}
  foreach pin $loads {
    set times [concat $times [lindex [arrival $pin] 0]]
  }
  if {![llength $loads] || [llength $times] != [llength $loads]} {
    rule $lib_corner.tap_$view 0 "no clock arrival at the first cell on $view/clk"
    continue
  }
  set time [tcl::mathfunc::max {*}$times]
  dict set taps $view $time
  puts "$lib_corner tap $view: [ps $time] ps at [join [lmap pin $loads {get_full_name $pin}] {, }]"
}
if {[dict size $taps] == [llength $views]} {
  set tap_spread [spread [dict values $taps]]
  if {$apply_limits} {
    rule $lib_corner.tap_spread [expr {$tap_spread <= 20}] "tap arrivals spread over [ps $tap_spread] ps, at most 20 ps"
  } else {
    puts "$lib_corner tap spread: [ps $tap_spread] ps"
  }
}

# register clock pins
# all_registers returns the flops and the SRAMs, whose clock pins take setup
# and hold checks, and no clock gates.
set clocked [dict create]
foreach clock {clk hclk} {
  set pins [all_registers -clock_pins -rise_clock $clock -edge_triggered]
  foreach pin $pins {
    dict set clocked [get_full_name $pin] $clock
  }
  set groups [dict create top {}]
  foreach view $views {
    dict set groups $view {}
  }
  set all {}
  set late_all {}
  set unclocked {}
  set srams 0
  set sorted {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set times [arrival $pin]
    if {![llength $times]} {
      lappend unclocked $name
      continue
    }
    lassign $times time late
    set group top
    if {[regexp {^(u_view\d)/} $name -> view]} {
      set group $view
    }
    dict lappend groups $group $time
    lappend all $time
    lappend late_all $late
    lappend sorted [list $time $name]
    if {[string match fake* [get_property [get_property $pin instance] ref_name]]} {
      incr srams
    }
  }
  rule $lib_corner.$clock.registers [expr {[llength $all] > 0 && [llength $unclocked] == 0}] \
    "[llength $all] clock pins with an arrival, $srams of them SRAMs, [llength $unclocked] without[first_few $unclocked]"
  if {![llength $all]} {
    continue
  }

  foreach {group times} $groups {
    if {[llength $times]} {
      puts "$lib_corner $clock $group: [llength $times] pins, [ps [tcl::mathfunc::min {*}$times]] to [ps [tcl::mathfunc::max {*}$times]] ps, spread [ps [spread $times]] ps, mean [ps [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]] ps"
    } elseif {$clock eq "clk"} {
      rule $lib_corner.$clock.$group 0 "no clk register pins"
    }
  }

  set insertion [tcl::mathfunc::max {*}$all]
  set late_insertion [tcl::mathfunc::max {*}$late_all]
  set skew [spread $all]
  if {$apply_limits && $clock eq "clk"} {
    rule $lib_corner.$clock.insertion [expr {$insertion <= 600}] \
      "insertion delay [ps $insertion] ps (late [ps $late_insertion] ps), at most 600 ps"
    rule $lib_corner.$clock.skew [expr {$skew <= 100}] "core skew over both levels [ps $skew] ps, at most 100 ps"
    # goal of releases 1.2 and 2.0, beside the specification's limit
    rule $lib_corner.$clock.skew_goal [expr {$skew <= 90}] "core skew over both levels [ps $skew] ps, goal at most 90 ps"
  } else {
    puts "$lib_corner $clock insertion delay: [ps $insertion] ps (late [ps $late_insertion] ps)"
    puts "$lib_corner $clock skew: [ps $skew] ps"
  }

  # earliest and latest pins
  set sorted [lsort -real -index 0 $sorted]
  set channel [open $report_dir/clock_arrivals_${lib_corner}_$clock.rpt w]
  puts $channel "arrival_ps pin"
  if {[llength $sorted] > 10} {
    set sorted [concat [lrange $sorted 0 4] [lrange $sorted end-4 end]]
  }
  foreach entry $sorted {
    puts $channel [format "%10.1f %s" {*}$entry]
  }
  close $channel
}

# The spare flops' clocks are tied, and they are counted apart.
set unreached {}
set spares 0
set spares_clocked {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  if {[regexp {(^|/)spare_g\d+_flop/} $name]} {
    incr spares
    if {[dict exists $clocked $name]} {
      lappend spares_clocked $name
    }
  } elseif {![dict exists $clocked $name]} {
    lappend unreached $name
  }
}
rule $lib_corner.clocked [expr {[dict size $clocked] > 0 && [llength $unreached] == 0}] \
  "[llength $unreached] register clock pins reached by neither clk nor hclk[first_few $unreached]"
rule $lib_corner.spare_clocks [expr {[llength $spares_clocked] == 0}] \
  "$spares spare flops with tied clocks, [llength $spares_clocked] of them reached by a clock[first_few $spares_clocked]"

finish
