# usage: make check-flat-timing, or the router's $(PNR) checks/flat_timing.tcl with
# CORNER=WC|BC [MODES="func shift"] [TOP_NETLIST TOP_SPEF VIEW_NETLIST VIEW_SPEF REPORT_DIR]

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

proc first_few {names} {
  if {![llength $names]} {
    return ""
  }
  return " ([join [lrange $names 0 4] {, }])"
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
set modes [env_or MODES {func shift}]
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

# The views are timed from their own netlist, so their Liberty views stay out.
foreach lib [corner_libs $corner] {
  if {![string match */ccp_view_*.lib $lib]} {
    read_liberty $lib
  }
}
read_verilog $view_netlist
read_verilog $top_netlist

proc read_parasitics {} {
  global top_spef view_spef views
  read_spef $top_spef
  foreach view $views {
    read_spef -path $view $view_spef
  }
}

# The unannotated drivers that the router lists are pins on no net or on a
# net without loads, such as unused carry outputs and unused AHB inputs, and
# tie cells, whose constant nets the placement estimates leave out. Any other
# driver with loads counts as missing.
proc unannotated_loads {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set section ""
  set counts {}
  set lacking {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
      set section $kind
      dict set counts $kind $count
      continue
    }
    if {$line eq "" || $section eq ""} {
      continue
    }
    set object [get_pins -quiet $line]
    if {$object ne ""} {
      if {[string match TIE* [get_property [get_property $object instance] ref_name]]} {
        continue
      }
    } else {
      set object [get_ports -quiet $line]
    }
    if {$object eq ""} {
      lappend lacking "$line (not found)"
      continue
    }
    set net [get_nets -quiet -of_objects $object]
    if {$section eq "partially unannotated" ||
        ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
         [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0)} {
      lappend lacking $line
    }
  }
  return [list $counts $lacking]
}

# report_checks gives five paths to each path group. Only the worst five of
# all, in slack order, go to the file.
proc report_worst {file args} {
  with_output_to_variable text {
    report_checks {*}$args -group_path_count 5 -sort_by_slack -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1
  }
  set lines [split $text \n]
  set starts [lsearch -all -regexp $lines {^Startpoint:}]
  if {[llength $starts] > 5} {
    set lines [lrange $lines 0 [lindex $starts 5]-1]
  }
  set channel [open $file w]
  puts $channel [string trimright [join $lines \n]]
  close $channel
}

foreach mode $modes {
  set name "${lib_corner}_$mode"
  set sdc $root/constraints/ccp_top_$mode.sdc

  # link and parasitics
  # The parasitics are read again after the constraints, whose loads they
  # follow, and the clock arrivals that the port budgets refer to need them
  # before.
  if {[catch {
    link_design ccp_top
    read_parasitics
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_parasitics
  } message]} {
    rule $name.load 0 "flat design with $sdc: [lindex [split $message \n] 0]"
    continue
  }

  # The timer passes no clock edge through a clock gate whose test enable is
  # held at 1, so shift mode leaves scan_en free here. That times the shift
  # paths together with the functional ones at the shift clock.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }

  # every register clocked
  # The spare flops' clocks are tied, and they are counted apart.
  set unclocked {}
  set spare_clocks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[regexp {(^|/)spare_g\d+_flop/} [get_full_name $pin]]} {
      if {[llength $clocks]} {
        lappend spare_clocks [get_full_name $pin]
      }
    } elseif {![llength $clocks]} {
      lappend unclocked [get_full_name $pin]
    }
  }
  rule $name.clocked [expr {[llength $unclocked] == 0}] \
    "[llength $unclocked] register clock pins without a clock[first_few $unclocked]"
  rule $name.spare_clocks [expr {[llength $spare_clocks] == 0}] \
    "[llength $spare_clocks] spare flops on a clock[first_few $spare_clocks]"

  # hierarchy and parasitics
  set linked {}
  set empty 0
  foreach view $views {
    set count [llength [get_cells -quiet $view/*]]
    lappend linked "$view $count"
    if {$count == 0} {
      incr empty
    }
  }
  rule $name.views [expr {$empty == 0}] "cells per view: [join $linked {, }]"

  lassign [unannotated_loads] counts lacking
  set listed [expr {[dict exists $counts unannotated] && [dict exists $counts {partially unannotated}]}]
  if {$listed} {
    puts "$name parasitics: [dict get $counts unannotated] drivers unannotated, [dict get $counts {partially unannotated}] in part"
  }
  rule $name.parasitics [expr {$listed && [llength $lacking] == 0}] \
    "[llength $lacking] drivers with loads lack parasitics[first_few $lacking]"

  # setup and hold
  foreach {check delay total_name} {setup max TNS hold min THS} {
    set worst [worst_slack -$delay]
    set total [total_negative_slack -$delay]
    set paths [find_timing_paths -path_delay $delay -group_path_count 1]
    if {![llength $paths] || ![string is double -strict $worst]} {
      rule $name.$check 0 "no $check paths found"
      continue
    }
    report_worst $report_dir/flat_${name}_$check.rpt -path_delay $delay
    puts "$name $check: worst slack [ps $worst] ps, $total_name [ps $total] ps"
    rule $name.$check [expr {$worst >= 0}] "worst $check slack [ps $worst] ps"
  }

  # clock-gate enables
  # The gates' enable checks are part of setup and hold above. Their worst
  # slacks are printed apart, and a design without gates fails.
  set gate_pins [get_pins -quiet -hierarchical */ENA]
  if {![llength $gate_pins]} {
    rule $name.gates 0 "no clock-gate enable pins found"
  } else {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -to $gate_pins -group_path_count 1 -sort_by_slack]
      if {[llength $paths]} {
        puts "$name gating $check: worst slack [ps [get_property [lindex $paths 0] slack]] ps at [get_full_name [get_property [lindex $paths 0] endpoint]], [llength $gate_pins] gates"
      }
    }
  }

  # paths between the levels
  set view_pins [lmap view $views {string cat $view /*}]
  set view_inputs [get_pins -quiet -filter "direction == input" $view_pins]
  set view_outputs [get_pins -quiet -filter "direction == output" $view_pins]
  foreach {crossing pins} [list top_to_view $view_inputs view_to_top $view_outputs] {
    if {![llength $pins]} {
      rule $name.$crossing 0 "no view pins found"
      continue
    }
    set paths [find_timing_paths -path_delay min -through $pins -group_path_count 5 -sort_by_slack]
    if {![llength $paths]} {
      rule $name.$crossing 0 "no hold paths through the view pins"
      continue
    }
    report_worst $report_dir/flat_${name}_${crossing}_hold.rpt -path_delay min -through $pins
    set worst [get_property [lindex $paths 0] slack]
    set start [get_full_name [get_property [lindex $paths 0] startpoint]]
    set end [get_full_name [get_property [lindex $paths 0] endpoint]]
    puts "$name $crossing hold: worst slack [ps $worst] ps from $start to $end"
    rule $name.$crossing [expr {$worst >= 0}] "worst hold slack [ps $worst] ps"
  }

  # The hold rule above covers the paths inside the views too. Their worst
  # slack is printed apart, to compare with the view timed alone.
  set view_clocks [lmap pin [all_registers -clock_pins] {
    expr {[string match u_view* [get_full_name $pin]] ? $pin : [continue]}
  }]
  set view_ends [lmap pin [all_registers -data_pins] {
    expr {[string match u_view* [get_full_name $pin]] ? $pin : [continue]}
  }]
  set paths [find_timing_paths -path_delay min -from $view_clocks -to $view_ends -group_path_count 1 -sort_by_slack]
  if {[llength $paths]} {
    set end [get_full_name [get_property [lindex $paths 0] endpoint]]
    puts "$name inside views hold: worst slack [ps [get_property [lindex $paths 0] slack]] ps at $end"
  }
}

finish
