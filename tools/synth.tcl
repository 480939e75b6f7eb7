array set option {-blackbox {} -macros {} -units {} -resets {} -threads 1}
array set option $argv
foreach name {-top -files -sdc -out -libs} {
    if {![info exists option($name)]} {
        error "synth.tcl needs $name"
    }
}
set top $option(-top)
set out $option(-out)

set_thread_count $option(-threads)

# libraries, standard cells first because the first one sets the units
read_liberty $option(-libs)
read_liberty $option(-macros)

# The kit's thin cells crowd the router. Scan flip-flops come from the scan
# step, DFFHQx4 and DFFLQx4 have no scan twin, and the design has neither
# falling-edge registers nor latches.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*}

# registers as written, for honest counts and the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[llength $option(-resets)]} {
    set_reset_inputs $option(-resets)
}

set channel [open $option(-files)]
set sources [split [string trim [read $channel]] \n]
close $channel
foreach module $option(-blackbox) {
    read_rtl -blackbox $module
}
read_rtl -top $top -unit_per_file {*}$sources
if {[llength $option(-units)]} {
    set_keep_hierarchy $option(-units)
}

read_sdc -read_dir /opt/signoff $option(-sdc)

# Synthesis keeps no margin of its own, so it builds under 5% more late
# derate than the layout, which leaves room for placement and the tree.
set_timing_derate -late 1.10 -cell_delay -net_delay

# A clock gate on every register enable, with its test enable tied low here
# and joined to scan_en by the scan step.
set_clock_gating -cells ICGx1_ASAP7_75t_R

synthesize -stages $out/stages
write_hints $out/hints

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 50 > $out/paths.txt
write_netlist -flat -paths $out/$top.v

# unit counts
set channel [open $out/cell_usage.txt]
set module ""
set listing 0
foreach line [split [read $channel] \n] {
    if {[regexp {^=== (.+) ===$} $line -> module]} {
        set children($module) {}
        set listing 0
    } elseif {[regexp {^\s+(\d+)\s+([\d.]+) cells$} $line -> count area]} {
        set cells($module) $count
        set areas($module) $area
    } elseif {[regexp {^\s+\d+\s+- submodules$} $line]} {
        set listing 1
    } elseif {$listing && [regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count child]} {
        lappend children($module) $child $count
    } else {
        set listing 0
    }
}
close $channel

# Variants of a kept module, written as NAME$1 or NAME__HASH, count as NAME.
set units {}
foreach {child count} $children($top) {
    if {[llength $children($child)]} {
        error "unit $child holds kept modules, which the counts leave out"
    }
    regsub {(\$|__).*$} $child {} unit
    if {$unit ni $units} {
        lappend units $unit
        lassign {0 0 0.0} instances($unit) unit_cells($unit) unit_area($unit)
    }
    incr instances($unit) $count
    incr unit_cells($unit) [expr {$count * $cells($child)}]
    set unit_area($unit) [expr {$unit_area($unit) + $count * $areas($child)}]
}

set channel [open $out/counts.txt w]
puts $channel "# written by tools/synth.tcl from cell_usage.txt"
puts $channel [join {unit instances cells area_um2} \t]
puts $channel [join [list $top 1 $cells($top) $areas($top)] \t]
set total_cells $cells($top)
set total_area $areas($top)
foreach unit $units {
    puts $channel [join [list $unit $instances($unit) $unit_cells($unit) [format %.3f $unit_area($unit)]] \t]
    incr total_cells $unit_cells($unit)
    set total_area [expr {$total_area + $unit_area($unit)}]
}
puts $channel [join [list total - $total_cells [format %.3f $total_area]] \t]
close $channel
