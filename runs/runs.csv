run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record
top_soft_channels,ccp_top,4_place,137.7,0.0,,0,,7794.3,,top_channel_rows.rst
top_channel_rows,ccp_top,4_place,85.5,0.0,,0,,7739.3,60.7,top_channel_rows.rst
view_scan_enable_free,ccp_view,4_place,-28.1,-54.8,,0,,6659.1,55.4,scan_enable_tree.rst
view_first_place,ccp_view,4_place,-7.9,-7.9,,0,,6685.6,55.7,first_placement.rst
view_first_place_seed2,ccp_view,4_place,50.6,0.0,,0,,6685.8,55.7,first_placement.rst
view_first_place_seed3,ccp_view,4_place,80.0,0.0,,0,,6685.3,55.7,first_placement.rst
top_first_place,ccp_top,4_place,46.9,0.0,,0,,7720.8,59.3,first_placement.rst
