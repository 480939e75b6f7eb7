source [file join [file dirname [info script]] load.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set session_dir $::env(HANDOFF_SESSION_DIR)
file mkdir $handoff_dir $session_dir

read_db $results_dir/6_final.odb

# The timing model comes from a copy of the SDC without set_driving_cell,
# because a driving cell on clk would be counted into every arc of it.
set sdc_in [open $::env(SDC_FILE)]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
set dropped 0
foreach line [split $sdc_text \n] {
  if {[string match *set_driving_cell* $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
set model_sdc $session_dir/${design}_model_${lib_corner}.sdc
set sdc_out [open $model_sdc w]
puts $sdc_out [join $kept \n]
close $sdc_out
puts "handoff: $dropped set_driving_cell lines left out of $model_sdc"

read_spef $results_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $results_dir/6_final.spef

# One corner a session, so that the model has its own corner's delays and
# the views inside it their own corner's Liberty.
write_timing_model -library_name ${design}_${lib_corner} -cell_name $design \
  $handoff_dir/${design}_${lib_corner}.lib
puts [format "handoff: %s_%s.lib written, setup wns %.1f ps, hold wns %.1f ps" $design $lib_corner \
  [worst_slack -max] [worst_slack -min]]

# abstract
# Every layer in use is blocked over the whole block, M9 too. M9 holds
# nothing but the supply pins, so its blockage is taken out to leave them
# open to the chip's grid. M8 stays blocked for the grid's straps there.
if {$corner eq "WC"} {
  set full_lef $session_dir/${design}_bloated.lef
  write_abstract_lef -bloat_occupied_layers $full_lef
  set lef_in [open $full_lef]
  set lines [split [string trimright [read $lef_in]] \n]
  close $lef_in
  set kept {}
  set section ""
  set layer ""
  set removed 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
      set section obs
    } elseif {$section eq "obs" && [lindex $words 0] eq "END"} {
      set section ""
      set layer ""
    } elseif {$section eq "obs" && [lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
    }
    if {$section eq "obs" && $layer eq "M9"} {
      incr removed
      continue
    }
    lappend kept $line
  }
  if {$removed == 0} {
    error "no M9 blockage found in $full_lef"
  }
  set lef_out [open $handoff_dir/$design.lef w]
  puts $lef_out [join $kept \n]
  close $lef_out
  puts "handoff: $design.lef written, $removed lines of the M9 blockage left out"
}
