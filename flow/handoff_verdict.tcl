# usage: tclsh flow/handoff_verdict.tcl build/signoff/run/LEVEL/report.json SUMMARY.txt

package require json

lassign $argv report_file summary_file
set channel [open $report_file]
set report [json::json2dict [read $channel]]
close $channel
foreach key {name verdict version release checks inputs} {
  if {![dict exists $report $key]} {
    puts "$report_file has no $key"
    exit 1
  }
}

# inputs as judged
set changed {}
dict for {path digest} [dict get $report inputs] {
  if {![file isfile $path]} {
    lappend changed "$path (missing)"
  } elseif {[lindex [exec sha256sum $path] 0] ne $digest} {
    lappend changed $path
  }
}

set lines {}
lappend lines "[dict get $report name]: SIGNOFF [dict get $report verdict] (signoff [dict get $report version],\
  release [expr {[dict get $report release] ? "yes" : "no"}]), $report_file"
lappend lines "[dict size [dict get $report inputs]] inputs, [llength $changed] changed since the run"
if {[dict exists $report not_run] && [llength [dict get $report not_run]]} {
  lappend lines "not run: [join [dict get $report not_run] {, }]"
}
lappend lines ""
lappend lines [format "%-12s %-6s %9s  %s" check status seconds items]
dict for {check result} [dict get $report checks] {
  set items [dict get $result items]
  set passing 0
  foreach item $items {
    if {[dict get $item status] eq "pass"} {
      incr passing
    }
  }
  set line [format "%-12s %-6s %9.1f  %d of %d passed" $check [dict get $result status] \
    [dict get $result seconds] $passing [llength $items]]
  if {[dict get $result status] eq "n/a" && [llength [dict get $result notes]]} {
    append line ", [lindex [dict get $result notes] 0]"
  }
  lappend lines $line
}
set channel [open $summary_file w]
puts $channel [join $lines \n]
close $channel
puts [lindex $lines 0]

if {[llength $changed]} {
  puts "the verdict is of other files: [join [lrange $changed 0 9] {, }]"
  exit 1
}
# An OPEN verdict, whose every failure is on the pending list, is handed
# off only for a configuration that HANDOFF_OPEN names, and says so.
set name [dict get $report name]
set open_allowed [expr {[info exists ::env(HANDOFF_OPEN)] && $name in $::env(HANDOFF_OPEN)}]
if {[dict get $report verdict] eq "OPEN" && $open_allowed} {
  puts "$name is handed off with its open items on the pending list, not signed off"
} elseif {[dict get $report verdict] ne "PASS"} {
  puts "$name is not signed off"
  exit 1
}
