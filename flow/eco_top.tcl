source [file join [file dirname [info script]] load.tcl]
source $flow_dir/eco.tcl

# The top's database is release 2.1's and takes no edit. It is read with
# the ECO view's abstract and timing views, extracted and timed again, and
# written as the top of release 2.2.
read_db $::env(START_DIR)/6_final.odb
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results_dir/6_final.v

source $SET_RC_TCL
extract_parasitics -ext_model_file $EXTRACTION_RULES
write_spef $results_dir/6_final.spef
eco_timing $results_dir/6_final.spef
write_sdc $results_dir/6_final.sdc
eco_report_timing $results_dir/6_final
