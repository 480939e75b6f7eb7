name,figure,value
ccp_top,bench_all_views_cycles,6842
ccp_top,bench_all_views_cycles_per_triangle,16
ccp_top,bench_busy_end_ns,19978.5
ccp_top,bench_busy_start_ns,2018.5
ccp_top,bench_checked_beats,15864
ccp_top,bench_core_reset_index_cycles,9
ccp_top,bench_core_reset_position_cycles,6
ccp_top,bench_cycles,17960
ccp_top,bench_cycles_per_triangle,8.74
ccp_top,bench_idle_end_ns,23178.5
ccp_top,bench_idle_start_ns,20178.5
ccp_top,cell_area_um2,4751.37
ccp_top,core_area_um2,12443.6
ccp_top,die_area_um2,53287.4
ccp_top,excepted_endpoints,20444
ccp_top,exceptions,15
ccp_top,hold_slack_ns,0.007396
ccp_top,max_delays_ns,11
ccp_top,period_ns,1
ccp_top,power_mw,164.673
ccp_top,setup_slack_ns,0.068583
ccp_top,synth_cells,15586
ccp_top,timed_endpoints,35711
ccp_top,wire_length_um,285923
ccp_view,bench_all_views_cycles,6842
ccp_view,bench_all_views_cycles_per_triangle,16
ccp_view,bench_busy_end_ns,19978.5
ccp_view,bench_busy_start_ns,2018.5
ccp_view,bench_checked_beats,15864
ccp_view,bench_core_reset_index_cycles,9
ccp_view,bench_core_reset_position_cycles,6
ccp_view,bench_cycles,17960
ccp_view,bench_cycles_per_triangle,8.74
ccp_view,bench_idle_end_ns,23178.5
ccp_view,bench_idle_start_ns,20178.5
ccp_view,cell_area_um2,5011.66
ccp_view,core_area_um2,9040.3
ccp_view,die_area_um2,9318.89
ccp_view,excepted_endpoints,0
ccp_view,exceptions,3
ccp_view,hold_slack_ns,0.011229
ccp_view,period_ns,1
ccp_view,power_mw,22.1197
ccp_view,setup_slack_ns,0.042939
ccp_view,synth_cells,25612
ccp_view,timed_endpoints,37954
ccp_view,wire_length_um,188601
