run,level,stage,wns_ps,tns_ps,hold_ps,overflow_tracks,drc,cell_area_um2,record
lane-place-1,isu_lane,3_4_detail,179.6,0.0,-9.6,29,,1676,isu_lane_first_placement.rst
lane-place-2,isu_lane,3_4_detail,182.6,0.0,-10.2,0,,1667,isu_lane_first_placement.rst
