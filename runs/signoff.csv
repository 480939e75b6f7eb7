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
ccp_top,cell_area_um2,4783.36
ccp_top,core_area_um2,13184.8
ccp_top,die_area_um2,63077.1
ccp_top,excepted_endpoints,20436
ccp_top,exceptions,15
ccp_top,hold_slack_ns,0.007169
ccp_top,max_delays_ns,11
ccp_top,period_ns,1
ccp_top,power_mw,164.17
ccp_top,setup_slack_ns,0.087434
ccp_top,synth_cells,15587
ccp_top,timed_endpoints,35716
ccp_top,wire_length_um,284451
ccp_top_eco,bench_all_views_cycles,6842
ccp_top_eco,bench_all_views_cycles_per_triangle,16
ccp_top_eco,bench_busy_end_ns,19978.5
ccp_top_eco,bench_busy_start_ns,2018.5
ccp_top_eco,bench_checked_beats,15864
ccp_top_eco,bench_core_reset_index_cycles,9
ccp_top_eco,bench_core_reset_position_cycles,6
ccp_top_eco,bench_cycles,17960
ccp_top_eco,bench_cycles_per_triangle,8.74
ccp_top_eco,bench_idle_end_ns,23178.5
ccp_top_eco,bench_idle_start_ns,20178.5
ccp_top_eco,cell_area_um2,4783.36
ccp_top_eco,core_area_um2,13184.8
ccp_top_eco,die_area_um2,63077.1
ccp_top_eco,excepted_endpoints,20436
ccp_top_eco,exceptions,15
ccp_top_eco,hold_slack_ns,0.007169
ccp_top_eco,max_delays_ns,11
ccp_top_eco,period_ns,1
ccp_top_eco,power_mw,164.17
ccp_top_eco,setup_slack_ns,0.087434
ccp_top_eco,synth_cells,15587
ccp_top_eco,timed_endpoints,35716
ccp_top_eco,wire_length_um,284451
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
ccp_view,cell_area_um2,4975.47
ccp_view,core_area_um2,11187.7
ccp_view,die_area_um2,11494.9
ccp_view,excepted_endpoints,0
ccp_view,exceptions,3
ccp_view,hold_slack_ns,0.009034
ccp_view,period_ns,1
ccp_view,power_mw,21.9904
ccp_view,setup_slack_ns,0.031137
ccp_view,synth_cells,25540
ccp_view,timed_endpoints,37798
ccp_view,wire_length_um,196044
ccp_view_eco,bench_all_views_cycles,6842
ccp_view_eco,bench_all_views_cycles_per_triangle,16
ccp_view_eco,bench_busy_end_ns,19978.5
ccp_view_eco,bench_busy_start_ns,2018.5
ccp_view_eco,bench_checked_beats,15864
ccp_view_eco,bench_core_reset_index_cycles,9
ccp_view_eco,bench_core_reset_position_cycles,6
ccp_view_eco,bench_cycles,17960
ccp_view_eco,bench_cycles_per_triangle,8.74
ccp_view_eco,bench_idle_end_ns,23178.5
ccp_view_eco,bench_idle_start_ns,20178.5
ccp_view_eco,cell_area_um2,4975.47
ccp_view_eco,core_area_um2,11187.7
ccp_view_eco,die_area_um2,11494.9
ccp_view_eco,excepted_endpoints,0
ccp_view_eco,exceptions,3
ccp_view_eco,hold_slack_ns,0.009034
ccp_view_eco,period_ns,1
ccp_view_eco,power_mw,21.9904
ccp_view_eco,setup_slack_ns,0.031137
ccp_view_eco,synth_cells,25612
ccp_view_eco,timed_endpoints,37798
ccp_view_eco,wire_length_um,196084
