# Sourced by flow/load.tcl after the libraries, with the flow's settings in
# scope.

# The tree builder trades skew for setup slack unless a bound is given.
lappend CTS_ARGS -max_skew $CTS_MAX_SKEW

proc report_path_causes {file} {
  report_failing_paths -format tsv -slack_max 100 -max_count 200 -file $file
}

# The router's hold repair pads ends past the margin unless told to stop
# there.
if {$HOLD_REPAIR_TO_MARGIN} {
  lappend HOLD_REPAIR_ARGS -hold_missed_only
}
