run,level,outline,stage,period_ps,wns_ps,tns_ps,hold_ps,overflow_tracks,drc,cell_area_um2,record
lane-place-1,isu_lane,3:1,3_4_detail,1017.25,179.6,0.0,-9.6,29,,1676,isu_lane_first_placement.rst
lane-place-2,isu_lane,3:1,3_4_detail,1017.25,182.6,0.0,-10.2,0,,1667,isu_lane_first_placement.rst
top-place-1,isu,3:1,3_2_resize,1017.25,15.3,0.0,3.6,,,3138,isu_first_placement.rst
top-place-2,isu,3:1,3_3_resize,1017.25,-5.4,-8.2,0.9,,,4324,isu_placement_fwd3.rst
top-route-1,isu,3:1,5_3_fill,1017.25,-9.1,-69.1,8.9,,360,,isu_route.rst
top-route-2,isu,3:1,5_2_route,1017.25,,,,,8970,,isu_route.rst
top-route-3,isu,3:1,6_1_eco,1017.25,1.6,0.0,10.4,,0,,isu_route.rst
top-route-4,isu,3:1,6_1_eco,1017.25,-33.8,-202.7,10.4,,0,5587,isu_route.rst
lane-place-3,isu_lane,3:1,3_4_detail,1017.25,111.0,0.0,-7.2,,,,isu_lane_route.rst
lane-route-1,isu_lane,3:1,6_1_fill,1017.25,75.2,0.0,8.8,0,0,2223,isu_lane_route.rst
lane-route-2,isu_lane,3:1,6_1_fill,1017.25,83.3,0.0,6.4,0,0,2243,isu_lane_route.rst
lane-route-3,isu_lane,3:1,6_1_fill,1017.25,70.5,0.0,7.9,0,0,2265,isu_lane_route.rst
lane-route-4,isu_lane,3:1,6_1_fill,1017.25,66.5,0.0,8.8,0,0,2287,isu_lane_route.rst
top-route-5,isu,3:1,6_1_eco,1017.25,-58.4,-1184.4,10.2,,0,6074,isu_route.rst
lane-signoff-5,isu_lane,3:1,6_1_fill,1017.25,24.2,0.0,6.3,0,0,2249,isu_lane_signoff.rst
top-signoff-6,isu,3:1,6_1_eco,1017.25,14.0,0.0,10.4,0,0,5787,isu_final.rst
top-ir-AB,isu,3:1,6_1_eco,1017.25,4.3,0.0,10.6,,1,,isu_ir.rst
lane-signoff-8,isu_lane,3:1,6_1_fill,1017.25,38.5,0.0,8.7,0,0,2251,isu_closure.rst
top-signoff-8,isu,3:1,6_1_eco,1017.25,12.7,0.0,11.3,0,0,5751,isu_closure.rst
release-1.0,isu,3:1,6_1_eco,1017.25,12.7,0.0,11.3,0,0,5751,isu_release.rst
lane-signoff-9,isu_lane,3:1,6_1_fill,1017.25,14.8,0.0,7.2,0,0,2299,isu_release_1_1.rst
top-signoff-9,isu,3:1,6_1_eco,1017.25,4.6,0.0,6.5,0,0,5836,isu_release_1_1.rst
top-drc-deck-1,isu,3:1,6_1_eco,1017.25,,,,,0,,isu_drc_deck.rst
lane-hold-1,isu_lane,3:1,6_1_fill,1017.25,25.1,0.0,0.1,,,,isu_hold_recovery.rst
lane-hold-2,isu_lane,3:1,6_1_fill,1017.25,23.6,0.0,-0.3,,,,isu_hold_recovery.rst
lane-hold-3,isu_lane,3:1,6_1_fill,1017.25,13.3,0.0,7.7,,,,isu_hold_recovery.rst
lane-hold-4,isu_lane,3:1,6_1_fill,1017.25,20.4,0.0,2.2,,,,isu_hold_recovery.rst
lane-hold-5,isu_lane,3:1,6_2_eco,1017.25,15.5,0.0,2.0,,,,isu_hold_recovery.rst
lane-hold-6,isu_lane,3:1,6_2_eco,1017.25,15.5,0.0,4.6,,,,isu_hold_recovery.rst
top-hold-1,isu,3:1,6_1_eco,1017.25,12.2,0.0,-1.1,,,,isu_hold_recovery.rst
top-hold-2,isu,3:1,6_1_eco,1017.25,,,,,,,isu_hold_recovery.rst
top-hold-3,isu,3:1,6_1_eco,1017.25,6.4,0.0,9.8,,,,isu_hold_recovery.rst
top-hold-4,isu,3:1,6_1_eco,1017.25,0.7,0.0,5.0,,,,isu_hold_recovery.rst
top-hold-5,isu,3:1,6_1_eco,1017.25,,,,,,,isu_hold_recovery.rst
lane-signoff-10,isu_lane,3:1,6_2_eco,1017.25,15.5,0.0,4.6,0,0,2209,isu_release_1_2.rst
top-signoff-10,isu,3:1,6_1_eco,1017.25,28.7,0.0,0.5,0,0,5025,isu_release_1_2.rst
top-drc-deck-2,isu,3:1,6_1_eco,1017.25,,,,,0,,isu_drc_deck.rst
top-eco-1,isu,3:1,7_1_function,1017.25,18.8,0.0,5.0,0,0,5025,isu_release_1_3.rst
top-grid-eco-1,isu,3:1,7_2_grid,1017.25,,,,,0,5025,isu_release_1_3.rst
lane-signoff-11,isu_lane,3:1,6_2_eco,1017.25,15.5,0.0,4.6,0,0,2209,isu_release_1_3.rst
top-signoff-11,isu,3:1,7_2_grid,1017.25,27.2,0.0,0.5,0,0,5025,isu_release_1_3.rst
top-drc-deck-3,isu,3:1,7_2_grid,1017.25,,,,,0,,isu_drc_deck.rst
grade-r13-lane,isu_lane,3:1,6_2_eco,904.22,-0.9,-1.7,4.6,,,,isu_speed_grade.rst
grade-r13-top,isu,3:1,7_2_grid,904.22,-66.4,-19650,,,,,isu_speed_grade.rst
lane-grade-1,isu_lane,3:1,6_2_eco,904.22,20.9,,-4.4,,,2210,isu_speed_grade.rst
lane-grade-2,isu_lane,3:1,6_2_eco,904.22,7.6,0.0,3.1,,,,isu_speed_grade.rst
lane-grade-2,isu_lane,3:1,6_2_eco,1017.25,26.1,0.0,3.1,,,,isu_speed_grade.rst
top-grade-1,isu,3:1,6_2_grid,904.22,-19.3,-100,4.8,,,,isu_speed_grade.rst
top-grade-2,isu,3:1,6_2_grid,904.22,12.5,0.0,4.1,,,,isu_speed_grade.rst
top-grade-2,isu,3:1,6_2_grid,1017.25,81.1,0.0,4.1,,,,isu_speed_grade.rst
top-grade-3,isu,3:1,6_2_grid,904.22,-10.5,-185,2.4,,,,isu_speed_grade.rst
top-grade-3,isu,3:1,6_2_grid,1017.25,62.3,0.0,2.4,,,,isu_speed_grade.rst
top-grade-4,isu,3:1,6_2_grid,904.22,7.7,0.0,2.3,,,,isu_speed_grade.rst
top-grade-4,isu,3:1,6_2_grid,1017.25,76.4,0.0,2.3,,,,isu_speed_grade.rst
lane-grade-3,isu_lane,3:1,6_2_eco,904.22,25.2,0.0,1.4,,,,isu_speed_grade.rst
top-grade-5,isu,3:1,6_2_grid,904.22,7.8,0.0,-1.1,,,,isu_speed_grade.rst
top-grade-5,isu,3:1,6_2_grid,1017.25,76.5,0.0,-1.1,,,,isu_speed_grade.rst
top-grade-6,isu,3:1,6_2_grid,904.22,9.2,0.0,5.9,,,,isu_speed_grade.rst
top-grade-6,isu,3:1,6_2_grid,1017.25,81.8,0.0,5.9,,,,isu_speed_grade.rst
lane-signoff-12,isu_lane,3:1,6_2_eco,1017.25,41.5,0.0,1.4,0,0,2187,isu_release_2_0.rst
lane-signoff-12,isu_lane,3:1,6_2_eco,904.22,25.2,0.0,1.4,0,0,2187,isu_release_2_0.rst
top-signoff-12,isu,3:1,6_2_grid,1017.25,81.8,0.0,5.9,0,0,5440,isu_release_2_0.rst
top-signoff-12,isu,3:1,6_2_grid,904.22,9.2,0.0,5.9,0,0,5440,isu_release_2_0.rst
top-signoff-13,isu,3:1,6_3_vt,1017.25,81.8,0.0,5.5,,,5440,isu_release_2_0.rst
top-signoff-13,isu,3:1,6_3_vt,904.22,9.1,0.0,5.5,,,5440,isu_release_2_0.rst
base-rebuild-1,isu_lane,3:1,6_2_eco,904.22,,,,,,,isu_tall_layout.rst
base-rebuild-1,isu,3:1,6_3_vt,904.22,,,,,,,isu_tall_layout.rst
lane-tall-1,isu_lane,4:1,6_2_eco,1017.25,,,,0,0,,isu_tall_layout.rst
lane-tall-4,isu_lane,4:1,6_2_eco,1017.25,33.9,0.0,5.1,0,0,,isu_tall_layout.rst
lane-signoff-tall-1,isu_lane,4:1,6_2_eco,1017.25,33.5,0.0,3.1,0,0,2173,isu_tall_layout.rst
top-tall-1,isu,4:1,5_1_global_route,1017.25,-22.0,-129.4,-9.8,1099,,,isu_tall_layout.rst
top-tall-2,isu,4:1,6_3_vt,1017.25,0.4,0.0,11.9,0,0,,isu_tall_layout.rst
top-signoff-tall-1,isu,4:1,6_3_vt,1017.25,8.7,0.0,9.1,,,,isu_tall_layout.rst
top-tall-3,isu,4:1,6_3_vt,1017.25,0.7,0.0,15.6,0,0,,isu_tall_layout.rst
top-signoff-tall-2,isu,4:1,6_3_vt,1017.25,6.6,0.0,13.1,,62,5360,isu_tall_layout.rst
lane-signoff-tall-2,isu_lane,4:1,6_2_eco,1017.25,33.5,0.0,3.1,0,0,2173,isu_tall_layout.rst
top-tall-4,isu,4:1,6_3_vt,1017.25,4.3,0.0,16.0,0,0,,isu_tall_layout.rst
top-reset-1,isu,3:1,6_3_vt,904.22,2.0,0.0,11.9,,,,isu_release_2_1.rst
top-signoff-14,isu,3:1,6_3_vt,904.22,-6.9,-7.4,,,,,isu_release_2_1.rst
top-reset-2,isu,3:1,6_3_vt,904.22,4.2,0.0,10.0,,,,isu_release_2_1.rst
top-reset-3,isu,3:1,6_3_vt,904.22,-7.5,-29.3,10.6,,,,isu_release_2_1.rst
top-reset-4,isu,3:1,6_3_vt,904.22,6.5,0.0,,,,,isu_release_2_1.rst
top-reset-5,isu,3:1,6_3_vt,904.22,10.7,0.0,,,,,isu_release_2_1.rst
top-reset-6,isu,3:1,6_3_vt,904.22,5.6,0.0,8.9,,,,isu_release_2_1.rst
lane-signoff-13,isu_lane,3:1,6_2_eco,1017.25,35.6,0.0,4.9,0,0,2208,isu_release_2_1.rst
lane-signoff-13,isu_lane,3:1,6_2_eco,904.22,17.0,0.0,4.9,0,0,2208,isu_release_2_1.rst
top-signoff-15,isu,3:1,6_3_vt,1017.25,78.3,0.0,8.5,,0,5208,isu_release_2_1.rst
top-signoff-15,isu,3:1,6_3_vt,904.22,9.6,0.0,8.5,,0,5208,isu_release_2_1.rst
lane-signoff-tall-3,isu_lane,4:1,6_2_eco,1017.25,33.3,0.0,4.2,0,0,2169,isu_release_2_1.rst
top-signoff-tall-3,isu,4:1,6_3_vt,1017.25,14.0,0.0,11.8,,0,5679,isu_release_2_1.rst
top-sync-1,isu,3:1,6_3_vt,904.22,5.6,0.0,8.9,,,,isu_release_2_2.rst
top-sync-tall-1,isu,4:1,6_3_vt,1017.25,3.3,0.0,13.3,,,,isu_release_2_2.rst
lane-signoff-14,isu_lane,3:1,6_2_eco,1017.25,35.6,0.0,4.9,0,0,2208,isu_release_2_2.rst
lane-signoff-14,isu_lane,3:1,6_2_eco,904.22,17.0,0.0,4.9,0,0,2208,isu_release_2_2.rst
top-signoff-16,isu,3:1,6_3_vt,1017.25,78.3,0.0,8.5,,0,5208,isu_release_2_2.rst
top-signoff-16,isu,3:1,6_3_vt,904.22,9.6,0.0,8.5,,0,5208,isu_release_2_2.rst
lane-signoff-tall-4,isu_lane,4:1,6_2_eco,1017.25,33.3,0.0,4.2,0,0,2169,isu_release_2_2.rst
top-signoff-tall-4,isu,4:1,6_3_vt,1017.25,14.0,0.0,11.8,,0,5679,isu_release_2_2.rst
top-tall-5,isu,4:1,6_3_vt,1017.25,7.4,0.0,16.0,,0,,isu_tall_budgets.rst
lane-signoff-15,isu_lane,3:1,6_2_eco,1017.25,35.6,0.0,4.9,0,0,2208,isu_tall_budgets.rst
lane-signoff-15,isu_lane,3:1,6_2_eco,904.22,17.0,0.0,4.9,0,0,2208,isu_tall_budgets.rst
top-signoff-17,isu,3:1,6_3_vt,1017.25,78.3,0.0,8.5,,0,5208,isu_tall_budgets.rst
top-signoff-17,isu,3:1,6_3_vt,904.22,9.6,0.0,8.5,,0,5208,isu_tall_budgets.rst
lane-signoff-tall-5,isu_lane,4:1,6_2_eco,1017.25,33.3,0.0,4.2,0,0,2169,isu_tall_budgets.rst
top-signoff-tall-5,isu,4:1,6_3_vt,1017.25,14.0,0.0,11.4,,0,5487,isu_tall_budgets.rst
