source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/dimensions.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

if {[llength $corners] > 1} {
  define_corners {*}$corner_names
  foreach name $corners {
    foreach lib [corner_libs $name] {
      read_liberty -corner [dict get {WC SS BC FF TC TT} $name] $lib
    }
  }
} else {
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
}
set_thread_count [env_or NUM_CORES 4]

# The default path report names the worst endpoints only. A router with a
# finer report replaces it in its hooks.
proc report_path_causes {file} {
  report_checks -path_delay max -group_path_count 200 -format end > $file
}

if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
