name,figure,value
isu,aspect,3
isu,bench_forward_latency,2
isu,bench_gops,3.932
isu,bench_issue_latency,5
isu,bench_mbist_cycles,1286
isu,cell_area_um2,5440.25
isu,core_area_um2,96133.7
isu,die_area_um2,96133.7
isu,excepted_endpoints,11600
isu,exceptions,19
isu,hold_slack_ns,0.005474
isu,max_delays_ns,11.0173
isu,period_ns,1.01725
isu,power_mw,530.472
isu,setup_slack_ns,0.081787
isu,synth_cells,20687
isu,timed_endpoints,33714
isu,wire_length_um,479044
isu_1106,aspect,3
isu_1106,bench_forward_latency,2
isu_1106,bench_gops,3.932
isu_1106,bench_issue_latency,5
isu_1106,bench_mbist_cycles,1286
isu_1106,cell_area_um2,5440.25
isu_1106,core_area_um2,96133.7
isu_1106,die_area_um2,96133.7
isu_1106,excepted_endpoints,11600
isu_1106,exceptions,19
isu_1106,gops_1106,4.4235
isu_1106,hold_slack_ns,0.005474
isu_1106,max_delays_ns,10.9042
isu_1106,period_ns,0.90422
isu_1106,power_mw,593.216
isu_1106,setup_slack_ns,0.009149
isu_1106,synth_cells,20687
isu_1106,timed_endpoints,33714
isu_1106,wire_length_um,479044
isu_lane,bench_forward_latency,2
isu_lane,bench_gops,3.932
isu_lane,bench_issue_latency,5
isu_lane,bench_mbist_cycles,1286
isu_lane,cell_area_um2,2186.9
isu_lane,core_area_um2,8157.68
isu_lane,die_area_um2,8436.1
isu_lane,excepted_endpoints,0
isu_lane,exceptions,8
isu_lane,hold_slack_ns,0.001355
isu_lane,period_ns,1.01725
isu_lane,power_mw,64.0197
isu_lane,setup_slack_ns,0.041486
isu_lane,synth_cells,11976
isu_lane,timed_endpoints,15001
isu_lane,wire_length_um,218117
isu_lane_1106,bench_forward_latency,2
isu_lane_1106,bench_gops,3.932
isu_lane_1106,bench_issue_latency,5
isu_lane_1106,bench_mbist_cycles,1286
isu_lane_1106,cell_area_um2,2186.9
isu_lane_1106,core_area_um2,8157.68
isu_lane_1106,die_area_um2,8436.1
isu_lane_1106,excepted_endpoints,0
isu_lane_1106,exceptions,8
isu_lane_1106,hold_slack_ns,0.001355
isu_lane_1106,period_ns,0.90422
isu_lane_1106,power_mw,71.6341
isu_lane_1106,setup_slack_ns,0.025156
isu_lane_1106,synth_cells,11976
isu_lane_1106,timed_endpoints,15001
isu_lane_1106,wire_length_um,218117
isu_lane_tall,bench_forward_latency,2
isu_lane_tall,bench_gops,3.932
isu_lane_tall,bench_issue_latency,5
isu_lane_tall,bench_mbist_cycles,1286
isu_lane_tall,cell_area_um2,2172.73
isu_lane_tall,core_area_um2,8159.9
isu_lane_tall,die_area_um2,8440.07
isu_lane_tall,excepted_endpoints,0
isu_lane_tall,exceptions,8
isu_lane_tall,hold_slack_ns,0.003103
isu_lane_tall,period_ns,1.01725
isu_lane_tall,power_mw,63.6775
isu_lane_tall,setup_slack_ns,0.033453
isu_lane_tall,synth_cells,11961
isu_lane_tall,timed_endpoints,15001
isu_lane_tall,wire_length_um,200599
isu_tall,aspect,4
isu_tall,bench_forward_latency,2
isu_tall,bench_gops,3.932
isu_tall,bench_issue_latency,5
isu_tall,bench_mbist_cycles,1286
isu_tall,cell_area_um2,5420.42
isu_tall,core_area_um2,96075.2
isu_tall,die_area_um2,96075.2
isu_tall,excepted_endpoints,11610
isu_tall,exceptions,19
isu_tall,hold_slack_ns,0.011462
isu_tall,max_delays_ns,11.0173
isu_tall,period_ns,1.01725
isu_tall,power_mw,527.721
isu_tall,setup_slack_ns,0.007337
isu_tall,synth_cells,19986
isu_tall,timed_endpoints,33704
isu_tall,wire_length_um,491721
