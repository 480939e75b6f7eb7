run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record
top_soft_channels,ccp_top,4_place,137.7,0.0,,0,,7794.3,,top_channel_rows.rst
top_channel_rows,ccp_top,4_place,85.5,0.0,,0,,7739.3,60.7,top_channel_rows.rst
view_scan_enable_free,ccp_view,4_place,-28.1,-54.8,,0,,6659.1,55.4,scan_enable_tree.rst
view_first_place,ccp_view,4_place,-7.9,-7.9,,0,,6685.6,55.7,first_placement.rst
view_first_place_seed2,ccp_view,4_place,50.6,0.0,,0,,6685.8,55.7,first_placement.rst
view_first_place_seed3,ccp_view,4_place,80.0,0.0,,0,,6685.3,55.7,first_placement.rst
top_first_place,ccp_top,4_place,46.9,0.0,,0,,7720.8,59.3,first_placement.rst
view_final_place,ccp_view,4_place,-48.5,-1035.6,,0,,6649.5,55.7,final_placement.rst
view_final_place_seed2,ccp_view,4_place,-52.6,-233.2,,0,,6652.4,55.7,final_placement.rst
view_final_place_seed3,ccp_view,4_place,-42.5,-80.8,,0,,6657.1,55.8,final_placement.rst
view_final_place_seed4,ccp_view,4_place,16.6,0.0,,0,,6651.8,55.7,final_placement.rst
top_final_place,ccp_top,4_place,72.1,0.0,,0,,7740.9,59.7,final_placement.rst
view_place_port_buffer,ccp_view,4_place,-29.3,-29.3,,0,,6654.2,55.7,view_route.rst
view_route_hold8,ccp_view,6_final,30.5,0.0,5.8,0,0,6792.1,56.9,view_route.rst
view_cts,ccp_view,5_cts,43.1,0.0,12.0,,,6770.7,,view_route.rst
view_route,ccp_view,6_route,23.7,0.0,12.2,0,0,,,view_route.rst
view_final,ccp_view,6_final,30.9,0.0,8.6,0,0,6798.1,56.9,view_route.rst
view_final_signoff_timing,ccp_view,6_final,42.8,0.0,8.8,,,,,view_route.rst
top_place_routed_view,ccp_top,4_place,74.8,0.0,,0,,7750.3,59.7,view_route.rst
view_operand_place,ccp_view,4_place,66.7,0.0,,0,,6760.9,55.8,operand_select.rst
view_operand_cts,ccp_view,5_cts,60.3,0.0,12.2,,,6886.6,,operand_select.rst
view_operand_route,ccp_view,6_route,45.1,0.0,12.1,0,0,,,operand_select.rst
view_operand_final,ccp_view,6_final,60.8,0.0,6.7,0,0,6904.7,57.0,operand_select.rst
top_operand_place,ccp_top,4_place,113.8,0.0,,0,,7785.0,59.5,operand_select.rst
top_htree_first,ccp_top,6_route,112.5,0.0,12.0,0,674,,,top_route.rst
top_htree_final,ccp_top,6_final,48.0,0.0,9.1,0,0,,,top_route.rst
top_scan_pins,ccp_top,6_final,62.9,0.0,11.2,0,0,8473.0,64.8,top_route.rst
top_enable_repair,ccp_top,6_final,133.4,0.0,10.7,0,0,8513.9,65.1,top_route.rst
top_scan_buffers,ccp_top,6_final,78.8,0.0,11.9,0,0,8526.0,65.2,top_route.rst
view_signoff,ccp_view,6_final,68.8,0.0,5.6,0,0,6904.7,57.0,view_signoff.rst
top_wide_straps,ccp_top,6_final,108.1,0.0,8.3,0,0,8613.6,65.9,top_power.rst
top_sram_straps,ccp_top,6_final,10.0,0.0,11.1,0,0,8544.8,65.4,top_power.rst
top_setup_margin,ccp_top,6_final,83.5,0.0,10.8,0,0,8572.4,65.6,top_route.rst
top_stack_rows,ccp_top,6_final,153.4,0.0,11.2,0,0,8542.4,65.3,top_signoff.rst
view_final,ccp_view,6_final,59.0,0.0,7.8,0,0,6914.7,57.1,view_signoff.rst
top_view_straps,ccp_top,6_final,150.7,0.0,11.9,0,0,8504.2,65.0,top_signoff.rst
top_final,ccp_top,6_final,143.1,0.0,12.0,0,0,8485.5,64.9,top_signoff.rst
view_gated,ccp_view,6_final,36.6,0.0,11.1,0,0,6378.4,57.1,clock_gating.rst
top_gated_cts,ccp_top,5_cts,17.2,0.0,-42.1,,,7819.4,,clock_gating.rst
top_gated_spine60,ccp_top,6_route,92.2,0.0,12.0,,796,,,clock_gating.rst
top_gated_spine50,ccp_top,6_route,143.8,0.0,12.0,,487,,,clock_gating.rst
top_gated_fifo_edge,ccp_top,6_final,138.1,0.0,3.0,0,0,8350.0,63.4,clock_gating.rst
top_gated_small_gates,ccp_top,6_final,135.8,0.0,10.4,0,0,8425.8,64.0,clock_gating.rst
release_view,ccp_view,6_final,36.6,0.0,11.1,0,0,6378.4,57.1,release.rst
release_top,ccp_top,6_final,135.8,0.0,10.4,0,0,8425.8,64.0,release.rst
eco_cw_view,ccp_view,eco,36.7,0.0,11.1,0,0,6379.5,57.1,eco_cw.rst
eco_cw_top,ccp_top,eco,135.8,0.0,10.4,0,0,8427.7,64.0,eco_cw.rst
gating_attempt4_view,ccp_view,6_final,34.2,0.0,10.7,0,0,6374.2,57.1,power_recovery.rst
gating_attempt4_top,ccp_top,6_final,141.8,0.0,10.5,0,0,8604.3,65.4,power_recovery.rst
speed_12_at_1000_view,ccp_view,6_final,-76.8,-4375.4,,,,,,speed_grade.rst
speed_build1_view,ccp_view,6_final,33.6,0.0,10.0,0,0,6426.6,57.6,speed_grade.rst
speed_build1_top,ccp_top,6_final,54.2,0.0,5.7,0,0,8672.7,65.9,speed_grade.rst
speed_build2_view,ccp_view,4_place,38.5,0.0,,0,,6214.5,55.5,speed_grade.rst
speed_build2_view,ccp_view,6_final,32.8,0.0,8.6,0,0,6423.6,57.4,speed_grade.rst
speed_build2_top,ccp_top,6_final,54.0,0.0,7.3,0,0,8612.2,65.3,speed_grade.rst
speed_build3_top,ccp_top,6_final,49.8,0.0,7.3,0,0,8613.3,65.3,speed_grade.rst
speed_build4_view,ccp_view,4_place,55.3,0.0,,0,,6227.9,55.7,speed_grade.rst
speed_build4_view,ccp_view,6_final,31.8,0.0,8.7,0,0,6407.7,57.3,speed_grade.rst
speed_build4_top,ccp_top,6_final,39.5,0.0,5.7,0,0,8645.1,65.6,speed_grade.rst
speed_edge_buffers_top,ccp_top,4_place,-196.1,-22569.8,,,,7407.7,56.2,speed_grade.rst
release20_first_top,ccp_top,6_final,39.5,0.0,5.7,0,0,8645.1,65.6,speed_grade.rst
release20_first_view,ccp_view,6_final,31.8,0.0,8.7,0,0,6407.7,57.3,speed_grade.rst
speed_build5_top,ccp_top,4_place,118.4,0.0,,0,,7272.1,55.2,speed_grade.rst
speed_build5_top,ccp_top,6_final,52.0,0.0,8.8,0,0,8664.9,65.7,speed_grade.rst
release20_top,ccp_top,6_final,52.0,0.0,8.8,0,0,8664.9,65.7,speed_grade.rst
release20_view,ccp_view,6_final,31.8,0.0,8.7,0,0,6407.7,57.3,speed_grade.rst
spares_view,ccp_view,6_final,24.9,0.0,10.3,0,0,6426.8,57.4,spare_cells.rst
spares_top,ccp_top,6_final,71.5,0.0,9.6,0,0,8665.3,65.7,spare_cells.rst
hold_scan_order_top,ccp_top,6_final,,,,0,0,,,spare_cells.rst
hold_repair_margin_top,ccp_top,6_final,70.0,0.0,6.0,0,0,,,spare_cells.rst
eco_incremental_view,ccp_view,6_eco,24.9,0.0,10.3,0,0,6426.8,57.4,metal_eco.rst
eco_top_layer_m3_view,ccp_view,6_eco,,,,,80589,6426.8,57.4,metal_eco.rst
eco_held_wires_view,ccp_view,6_eco,24.9,0.0,10.3,0,0,6426.8,57.4,metal_eco.rst
release21_view,ccp_view,6_final,24.9,0.0,10.3,0,0,6426.8,57.4,spare_cells.rst
release21_top,ccp_top,6_final,83.3,0.0,8.6,0,0,8514.7,64.6,spare_cells.rst
release22_view,ccp_view,6_final,24.9,0.0,10.3,0,0,6426.8,57.4,metal_eco.rst
area_first_view,ccp_view,6_final,37.8,0.0,11.8,0,0,6439.7,70.2,area_recovery.rst
area_first_top,ccp_top,6_route,-4.8,-4.8,-2.3,0,0,,,area_recovery.rst
area_first_top,ccp_top,6_final,48.5,0.0,7.1,0,0,8963.3,74.7,area_recovery.rst
area_second_top,ccp_top,6_route,92.8,0.0,11.7,0,0,,,area_recovery.rst
release30_view,ccp_view,6_final,35.8,0.0,11.5,0,0,6454.6,71.4,area_recovery.rst
release30_top,ccp_top,6_final,97.0,0.0,7.9,0,0,8489.8,68.2,area_recovery.rst
port_reset_first_top,ccp_top,6_final,66.7,0.0,9.5,0,0,8454.5,67.9,port_reset.rst
port_reset_pitch_top,ccp_top,6_final,67.3,0.0,8.1,0,0,8498.1,68.3,port_reset.rst
release31_view,ccp_view,6_final,35.8,0.0,11.5,0,0,6454.6,71.4,port_reset.rst
release31_top,ccp_top,6_final,65.3,0.0,9.4,0,0,8485.5,68.2,port_reset.rst
reset_pair_draft_top,ccp_top,6_final,90.6,0.0,10.5,0,0,8441.7,67.8,reset_pair.rst
reset_pair_first_top,ccp_top,6_final,107.5,0.0,6.6,0,0,8481.0,68.2,reset_pair.rst
reset_pair_pins_top,ccp_top,6_final,58.9,0.0,10.5,0,0,8469.8,68.1,reset_pair.rst
release32_top,ccp_top,6_final,58.4,0.0,9.8,0,0,8476.3,68.1,reset_pair.rst
