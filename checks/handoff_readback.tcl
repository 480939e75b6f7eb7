# usage: make check-handoff, or the router's $(PNR) checks/handoff_readback.tcl with
# STEP=views LEVEL=ccp_view|ccp_top MODEL_CORNER=SS|TT|FF, STEP=abstract LEVEL=..., STEP=flat
# or STEP=model, and [HANDOFF_DIR REPORT_DIR]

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
  return " ([join [lrange [lsort $names] 0 4] {, }])"
}

proc ps {value} {
  return [format %.1f $value]
}

set handoff [file normalize [env_or HANDOFF_DIR $root/build/handoff]]
set report_dir [env_or REPORT_DIR $root/build/checks/handoff]
set step [env_or STEP ""]
file mkdir $report_dir

# The model's arcs at SS must lie this close to the flat timing of the same
# port paths, in ps.
set tolerance 5.0

# port paths compared at SS, with the clock of their budgets
set port_groups {
  west  setup clk  {pos_valid pos_data[*] pos_last idx_valid idx_data[*] idx_last}
  east  setup clk  {out_ready}
  ahb   setup hclk {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}
  east  clock_to_output clk {out_valid out_data[*] out_last}
}

proc require_files {name paths} {
  set missing [lmap path $paths {expr {[file isfile $path] ? [continue] : $path}}]
  rule $name.inputs [expr {[llength $missing] == 0}] \
    "[llength $paths] files[expr {[llength $missing] ? ", missing [join $missing {, }]" : ""}]"
  if {[llength $missing]} {
    finish
  }
}

proc kit_libs {lib_corner} {
  set libs {}
  foreach lib [corner_libs [dict get {SS WC TT TC FF BC} $lib_corner]] {
    if {![string match */ccp_view_*.lib $lib]} {
      lappend libs $lib
    }
  }
  return $libs
}

# name, voltage and temperature in a Liberty file's head
proc liberty_head {path} {
  set channel [open $path]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel 20000]
  close $channel
  set head {}
  if {[regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> name]} {
    dict set head name $name
  }
  foreach key {nom_voltage nom_temperature} {
    if {[regexp "$key\\s*:\\s*(\[-0-9.eE+\]+)" $text -> value]} {
      dict set head $key $value
    }
  }
  return $head
}

# The Liberty models of one level at one corner: the file loads, it is the
# corner's, and its pins and directions are the routed netlist's ports.
proc check_views {level lib_corner} {
  global handoff
  set name $level.$lib_corner
  set model $handoff/$level/${level}_$lib_corner.lib
  set netlist $handoff/$level/$level.v
  set files [list $model $netlist]
  if {$level eq "ccp_top"} {
    lappend files $handoff/ccp_view/ccp_view_$lib_corner.lib
  }
  require_files $name $files

  # netlist ports
  set kit [kit_libs $lib_corner]
  foreach lib $kit {
    read_liberty $lib
  }
  if {$level eq "ccp_top"} {
    read_liberty $handoff/ccp_view/ccp_view_$lib_corner.lib
  }
  if {[catch {
    read_verilog $netlist
    link_design $level
  } message]} {
    rule $name.netlist 0 "$netlist: [lindex [split $message \n] 0]"
    finish
  }
  set ports {}
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
  }

  # model
  set head [liberty_head $model]
  if {[catch {read_liberty $model} message]} {
    rule $name.loads 0 "$model: [lindex [split $message \n] 0]"
    finish
  }
  set kit_head [liberty_head [lindex [lsearch -all -inline $kit */asap7sc7p5t_SEQ_RVT_*] 0]]
  set wanted ${level}_$lib_corner
  set same_corner [expr {[dict exists $head nom_voltage] && [dict exists $head nom_temperature]
    && [dict exists $kit_head nom_voltage] && [dict exists $kit_head nom_temperature]
    && [dict get $head nom_voltage] == [dict get $kit_head nom_voltage]
    && [dict get $head nom_temperature] == [dict get $kit_head nom_temperature]}]
  foreach key {name nom_voltage nom_temperature} {
    foreach which {head kit_head} {
      if {![dict exists [set $which] $key]} {
        dict set $which $key none
      }
    }
  }
  rule $name.corner [expr {[dict get $head name] eq $wanted && $same_corner}] \
    "library [dict get $head name] at [dict get $head nom_voltage] V and [dict get $head nom_temperature] C,\
      wanted $wanted at the kit's [dict get $kit_head nom_voltage] V and [dict get $kit_head nom_temperature] C"
  set cells [get_lib_cells -quiet [dict get $head name]/$level]
  if {[llength $cells] != 1} {
    rule $name.loads 0 "$model has no cell $level"
    finish
  }
  rule $name.loads 1 "$model read, cell $level"

  set pins {}
  foreach pin [get_lib_pins -of_objects $cells] {
    dict set pins [get_name $pin] [get_property $pin direction]
  }
  set only_netlist [lmap port [dict keys $ports] {expr {[dict exists $pins $port] ? [continue] : $port}}]
  set only_model [lmap pin [dict keys $pins] {expr {[dict exists $ports $pin] ? [continue] : $pin}}]
  set turned {}
  dict for {port direction} $ports {
    if {[dict exists $pins $port] && [dict get $pins $port] ne $direction} {
      lappend turned "$port [dict get $pins $port] for $direction"
    }
  }
  rule $name.pins [expr {[llength $only_netlist] + [llength $only_model] + [llength $turned] == 0}] \
    "[dict size $pins] model pins, [dict size $ports] netlist ports; [llength $only_netlist] ports not in the model[first_few $only_netlist],\
      [llength $only_model] pins not in the netlist[first_few $only_model], [llength $turned] directions differ[first_few $turned]"
}

# The LEF abstract of one level: its signal pins and directions are those of
# the SS model, which the views step holds to the netlist.
proc check_abstract {level} {
  global handoff tech_lef
  set lef $handoff/$level/$level.lef
  set model $handoff/$level/${level}_SS.lib
  require_files $level.abstract [list $lef $model]
  if {[catch {
    read_lef $tech_lef
    read_lef $lef
  } message]} {
    rule $level.abstract.loads 0 "$lef: [lindex [split $message \n] 0]"
    finish
  }
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    rule $level.abstract.loads 0 "$lef has no macro $level"
    finish
  }
  read_liberty $model
  set pins {}
  foreach pin [get_lib_pins -of_objects [get_lib_cells */$level]] {
    dict set pins [get_name $pin] [get_property $pin direction]
  }
  set terms {}
  set supplies {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      lappend supplies "[$term getName] [$term getSigType]"
    } else {
      dict set terms [$term getName] [string tolower [$term getIoType]]
    }
  }
  set only_lef [lmap term [dict keys $terms] {expr {[dict exists $pins $term] ? [continue] : $term}}]
  set only_model [lmap pin [dict keys $pins] {expr {[dict exists $terms $pin] ? [continue] : $pin}}]
  set turned {}
  dict for {term direction} $terms {
    if {[dict exists $pins $term] && [dict get $pins $term] ne $direction} {
      lappend turned "$term $direction for [dict get $pins $term]"
    }
  }
  rule $level.abstract.pins [expr {[llength $only_lef] + [llength $only_model] + [llength $turned] == 0}] \
    "[dict size $terms] LEF signal pins, [dict size $pins] model pins; [llength $only_lef] not in the model[first_few $only_lef],\
      [llength $only_model] not in the LEF[first_few $only_model], [llength $turned] directions differ[first_few $turned]"
  rule $level.abstract.supplies [expr {[llength $supplies] == 2}] "supply pins: [join $supplies {, }]"
}

# The constraints of both sessions that compare the model with flat timing:
# the func SDC without its driving cells, as the model was written, then
# every compared port at 0 ps from its clock's edge and no uncertainty, so
# that a slack at an input is the period less the port's setup time. The
# model's session keeps only the clocks, derates, loads and case analysis,
# because the other lines name cells inside the top. Its derates matter: the
# model's setup constraints already hold the 5% OCV, but its clock-to-output
# arcs do not, and come out 5% short unless the session derates them.
proc read_port_constraints {session} {
  global handoff report_dir port_groups
  set channel [open $handoff/ccp_top/ccp_top_func.sdc]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  foreach line $lines {
    if {[string match *set_driving_cell* $line]} {
      continue
    }
    if {$session eq "model" && !([regexp {^\s*(create_clock|set_timing_derate|set_load|set_case_analysis)\s} $line]
        && ![string match *get_lib_cells* $line])} {
      continue
    }
    lappend kept $line
  }
  set sdc $report_dir/${session}_ports_SS.sdc
  set channel [open $sdc w]
  puts $channel [join $kept \n]
  close $channel
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_clock_uncertainty 0 [all_clocks]
  foreach {group kind clock patterns} $port_groups {
    if {$kind eq "setup"} {
      set_input_delay 0 -clock $clock [get_ports $patterns]
    } else {
      set_output_delay 0 -clock $clock [get_ports $patterns]
    }
  }
}

# {group kind port figure}: the port's setup time (period less slack) or its
# clock-to-output time (arrival), in ps; figure is empty where no path is
# timed.
proc port_figures {} {
  global port_groups
  set figures {}
  foreach {group kind clock patterns} $port_groups {
    set period [get_property [get_clocks $clock] period]
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      if {$kind eq "setup"} {
        set paths [find_timing_paths -from $port -path_delay max -group_path_count 1 -sort_by_slack]
      } else {
        set paths [find_timing_paths -to $port -path_delay max -group_path_count 1 -sort_by_slack]
      }
      set figure ""
      if {[llength $paths]} {
        set path [lindex $paths 0]
        if {$kind eq "setup"} {
          set figure [expr {$period - [get_property $path slack]}]
        } else {
          set figure [get_property $path arrival]
        }
      }
      lappend figures [list $group $kind $name $figure]
    }
  }
  return $figures
}

proc write_figures {file figures} {
  set channel [open $file w]
  puts $channel "group\tkind\tport\tps"
  foreach row $figures {
    puts $channel [join $row \t]
  }
  close $channel
}

# flat timing at SS of the routed netlists and parasitics as handed off
proc check_flat {} {
  global handoff report_dir
  set views {u_view0 u_view1 u_view2 u_view3}
  set top_spef $handoff/ccp_top/ccp_top_SS.spef
  set view_spef $handoff/ccp_view/ccp_view_SS.spef
  require_files flat [list $handoff/ccp_view/ccp_view.v $handoff/ccp_top/ccp_top.v $top_spef $view_spef \
    $handoff/ccp_top/ccp_top_func.sdc]
  foreach lib [kit_libs SS] {
    read_liberty $lib
  }
  if {[catch {
    read_verilog $handoff/ccp_view/ccp_view.v
    read_verilog $handoff/ccp_top/ccp_top.v
    link_design ccp_top
    read_spef $top_spef
    foreach view $views {
      read_spef -path $view $view_spef
    }
    read_port_constraints flat
    read_spef $top_spef
    foreach view $views {
      read_spef -path $view $view_spef
    }
  } message]} {
    rule flat.load 0 "flat design: [lindex [split $message \n] 0]"
    finish
  }
  set figures [port_figures]
  set untimed [lmap row $figures {expr {[lindex $row 3] eq "" ? [lindex $row 2] : [continue]}}]
  write_figures $report_dir/flat_ports_SS.tsv $figures
  rule flat.ports [expr {[llength $figures] > 0}] \
    "[llength $figures] ports, [llength $untimed] without a timed path[first_few $untimed], in $report_dir/flat_ports_SS.tsv"
}

# The top's SS model in a netlist of its own, timed with the same
# constraints, against the flat figures.
proc check_model {} {
  global handoff report_dir tolerance
  set model $handoff/ccp_top/ccp_top_SS.lib
  set flat_file $report_dir/flat_ports_SS.tsv
  require_files model [list $model $flat_file $handoff/ccp_top/ccp_top_func.sdc]
  set flat {}
  set channel [open $flat_file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lappend flat [split $line \t]
  }
  close $channel

  read_liberty $model
  set head [liberty_head $model]
  set widths {}
  set directions {}
  foreach pin [get_lib_pins -of_objects [get_lib_cells [dict get $head name]/ccp_top]] {
    set name [get_name $pin]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set name $base
      if {![dict exists $widths $base] || [dict get $widths $base] < $bit} {
        dict set widths $base $bit
      }
    }
    dict set directions $name [get_property $pin direction]
  }
  set wrapper $report_dir/model_wrapper_SS.v
  set channel [open $wrapper w]
  puts $channel "module handoff_model ([join [dict keys $directions] {, }]);"
  dict for {name direction} $directions {
    set range [expr {[dict exists $widths $name] ? "\[[dict get $widths $name]:0\] " : ""}]
    puts $channel "  $direction $range$name;"
  }
  puts $channel "  ccp_top u_top ([join [lmap name [dict keys $directions] {string cat . $name ( $name )}] {, }]);"
  puts $channel "endmodule"
  close $channel
  if {[catch {
    read_verilog $wrapper
    link_design handoff_model
    read_port_constraints model
  } message]} {
    rule model.load 0 "$model in $wrapper: [lindex [split $message \n] 0]"
    finish
  }

  set figures [port_figures]
  write_figures $report_dir/model_ports_SS.tsv $figures
  set model_figures {}
  foreach row $figures {
    lassign $row group kind port figure
    dict set model_figures "$kind $port" $figure
  }

  # Every port of the flat figures must have the same figure in the model.
  set counts {}
  set faults {}
  set worst {}
  set worst_at {}
  foreach row $flat {
    lassign $row group kind port reference
    set key "$group $kind"
    if {![dict exists $counts $key]} {
      dict set counts $key 0
      dict set faults $key {}
      dict set worst $key 0.0
      dict set worst_at $key "no port"
    }
    dict incr counts $key
    if {![dict exists $model_figures "$kind $port"]} {
      dict lappend faults $key "$port not in the model"
      continue
    }
    set figure [dict get $model_figures "$kind $port"]
    dict unset model_figures "$kind $port"
    if {$reference eq "" && $figure eq ""} {
      continue
    }
    if {$reference eq "" || $figure eq ""} {
      dict lappend faults $key "$port [expr {$figure eq "" ? "has no arc in the model" : "has no flat path"}]"
      continue
    }
    set difference [expr {$figure - $reference}]
    if {abs($difference) >= abs([dict get $worst $key])} {
      dict set worst $key $difference
      dict set worst_at $key "$port, model [ps $figure] ps, flat [ps $reference] ps"
    }
    if {abs($difference) > $tolerance} {
      dict lappend faults $key $port
    }
  }
  dict for {key count} $counts {
    lassign $key group kind
    set listed [dict get $faults $key]
    rule model.${group}_$kind [expr {[llength $listed] == 0}] \
      "$count ports, worst difference [ps [dict get $worst $key]] ps at [dict get $worst_at $key],\
        [llength $listed] beyond $tolerance ps or unmatched[first_few $listed]"
  }
  set extra [lmap key [dict keys $model_figures] {lindex $key 1}]
  rule model.ports [expr {[dict size $counts] > 0 && [llength $extra] == 0}] \
    "[llength $flat] ports of the flat figures, [llength $extra] model ports not among them[first_few $extra]"
}

switch -- $step {
  views {
    check_views $::env(LEVEL) $::env(MODEL_CORNER)
  }
  abstract {
    check_abstract $::env(LEVEL)
  }
  flat {
    check_flat
  }
  model {
    check_model
  }
  default {
    rule step 0 "STEP is '$step', not views, abstract, flat or model"
  }
}
finish
