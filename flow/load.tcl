source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/dimensions.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $lib_files $macro_libs] {
  read_liberty $lib
}
set_thread_count [env_or NUM_CORES 4]
