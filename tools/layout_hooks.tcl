# Sourced by flow/load.tcl after the libraries, with the flow's settings in
# scope.

# The tree builder trades skew for setup slack unless a bound is given.
lappend CTS_ARGS -max_skew $CTS_MAX_SKEW

proc report_path_causes {file} {
  report_failing_paths -format tsv -slack_max 100 -max_count 200 -file $file
}
