name,figure,value
isu,aspect,3
isu,bench_forward_latency,2
isu,bench_gops,3.932
isu,bench_issue_latency,5
isu,bench_mbist_cycles,1287
isu,cell_area_um2,5207.66
isu,core_area_um2,96133.7
isu,die_area_um2,96133.7
isu,excepted_endpoints,11600
isu,exceptions,19
isu,hold_slack_ns,0.008516
isu,max_delays_ns,11.0173
isu,period_ns,1.01725
isu,power_mw,530.199
isu,setup_slack_ns,0.078273
isu,synth_cells,20653
isu,timed_endpoints,33713
isu,wire_length_um,467889
isu_1106,aspect,3
isu_1106,bench_forward_latency,2
isu_1106,bench_gops,3.932
isu_1106,bench_issue_latency,5
isu_1106,bench_mbist_cycles,1287
isu_1106,cell_area_um2,5207.66
isu_1106,core_area_um2,96133.7
isu_1106,die_area_um2,96133.7
isu_1106,excepted_endpoints,11600
isu_1106,exceptions,19
isu_1106,gops_1106,4.4235
isu_1106,hold_slack_ns,0.008516
isu_1106,max_delays_ns,10.9042
isu_1106,period_ns,0.90422
isu_1106,power_mw,592.956
isu_1106,setup_slack_ns,0.009644
isu_1106,synth_cells,20653
isu_1106,timed_endpoints,33713
isu_1106,wire_length_um,467889
isu_lane,bench_forward_latency,2
isu_lane,bench_gops,3.932
isu_lane,bench_issue_latency,5
isu_lane,bench_mbist_cycles,1287
isu_lane,cell_area_um2,2208.14
isu_lane,core_area_um2,8157.68
isu_lane,die_area_um2,8436.1
isu_lane,excepted_endpoints,0
isu_lane,exceptions,8
isu_lane,hold_slack_ns,0.004869
isu_lane,period_ns,1.01725
isu_lane,power_mw,64.0996
isu_lane,setup_slack_ns,0.035577
isu_lane,synth_cells,11976
isu_lane,timed_endpoints,15025
isu_lane,wire_length_um,213669
isu_lane_1106,bench_forward_latency,2
isu_lane_1106,bench_gops,3.932
isu_lane_1106,bench_issue_latency,5
isu_lane_1106,bench_mbist_cycles,1287
isu_lane_1106,cell_area_um2,2208.14
isu_lane_1106,core_area_um2,8157.68
isu_lane_1106,die_area_um2,8436.1
isu_lane_1106,excepted_endpoints,0
isu_lane_1106,exceptions,8
isu_lane_1106,hold_slack_ns,0.004869
isu_lane_1106,period_ns,0.90422
isu_lane_1106,power_mw,71.7267
isu_lane_1106,setup_slack_ns,0.017047
isu_lane_1106,synth_cells,11976
isu_lane_1106,timed_endpoints,15025
isu_lane_1106,wire_length_um,213669
isu_lane_tall,bench_forward_latency,2
isu_lane_tall,bench_gops,3.932
isu_lane_tall,bench_issue_latency,5
isu_lane_tall,bench_mbist_cycles,1287
isu_lane_tall,cell_area_um2,2168.75
isu_lane_tall,core_area_um2,8159.9
isu_lane_tall,die_area_um2,8440.07
isu_lane_tall,excepted_endpoints,0
isu_lane_tall,exceptions,8
isu_lane_tall,hold_slack_ns,0.004162
isu_lane_tall,period_ns,1.01725
isu_lane_tall,power_mw,63.6861
isu_lane_tall,setup_slack_ns,0.033268
isu_lane_tall,synth_cells,11972
isu_lane_tall,timed_endpoints,15025
isu_lane_tall,wire_length_um,200123
isu_tall,aspect,4
isu_tall,bench_forward_latency,2
isu_tall,bench_gops,3.932
isu_tall,bench_issue_latency,5
isu_tall,bench_mbist_cycles,1287
isu_tall,cell_area_um2,5486.63
isu_tall,core_area_um2,96075.2
isu_tall,die_area_um2,96075.2
isu_tall,excepted_endpoints,11600
isu_tall,exceptions,19
isu_tall,hold_slack_ns,0.011432
isu_tall,max_delays_ns,11.0173
isu_tall,period_ns,1.01725
isu_tall,power_mw,528.276
isu_tall,setup_slack_ns,0.014004
isu_tall,synth_cells,20016
isu_tall,timed_endpoints,33713
isu_tall,wire_length_um,502513
