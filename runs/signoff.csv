name,figure,value
ccp_view,bench_all_views_cycles_per_triangle,16
ccp_view,bench_busy_end_ns,21988.4
ccp_view,bench_busy_start_ns,2034.8
ccp_view,bench_checked_beats,15864
ccp_view,bench_core_reset_index_cycles,9
ccp_view,bench_core_reset_position_cycles,6
ccp_view,bench_cycles,17960
ccp_view,bench_cycles_per_triangle,8.74
ccp_view,bench_idle_end_ns,25210.6
ccp_view,bench_idle_start_ns,22210.6
ccp_view,cell_area_um2,5451.56
ccp_view,core_area_um2,12108.4
ccp_view,die_area_um2,12427.8
ccp_view,excepted_endpoints,0
ccp_view,exceptions,3
ccp_view,hold_slack_ns,0.005613
ccp_view,period_ns,1.111
ccp_view,power_mw,23.9674
ccp_view,setup_slack_ns,0.068778
ccp_view,synth_cells,33036
ccp_view,timed_endpoints,34524
ccp_view,wire_length_um,216993
