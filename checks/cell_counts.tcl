# usage: tclsh checks/cell_counts.tcl [BUILD_DIR | VIEW_DIR TOP_DIR]
if {[llength $argv] == 2} {
    lassign $argv view_dir top_dir
} else {
    set build [lindex [concat $argv build] 0]
    set view_dir $build/ccp_view
    set top_dir $build/ccp_top
}

# The view is placed four times in the top.
set levels [list ccp_view $view_dir 4 ccp_top $top_dir 1]

set rows {}
set all_cells 0
set all_area 0.0
foreach {level folder copies} $levels {
    set path $folder/synth/counts.txt
    if {![file exists $path]} {
        puts stderr "cell_counts: $path is missing; synthesize $level first"
        exit 1
    }
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string match #* $line]} {
            continue
        }
        lassign [split $line \t] unit instances cells area
        if {$unit eq "unit"} {
            continue
        }
        if {$unit eq "total"} {
            lappend rows [list "$level total" $cells $area]
            incr all_cells [expr {$copies * $cells}]
            set all_area [expr {$all_area + $copies * $area}]
        } else {
            lappend rows [list "  $unit" $cells $area]
        }
    }
    close $channel
}
lappend rows [list "design (top and four views)" $all_cells [format %.3f $all_area]]

puts [format "%-30s %8s %12s" unit cells area_um2]
foreach row $rows {
    puts [format "%-30s %8s %12s" {*}$row]
}
