name,figure,value
isu,aspect,3
isu,bench_forward_latency,2
isu,bench_gops,3.932
isu,bench_issue_latency,5
isu,bench_mbist_cycles,1286
isu,cell_area_um2,5025.42
isu,core_area_um2,96133.7
isu,die_area_um2,96133.7
isu,excepted_endpoints,11606
isu,exceptions,19
isu,hold_slack_ns,0.000493
isu,max_delays_ns,11.0173
isu,period_ns,1.01725
isu,power_mw,528.103
isu,setup_slack_ns,0.027221
isu,synth_cells,20273
isu,timed_endpoints,33719
isu,wire_length_um,455269
isu_lane,bench_forward_latency,2
isu_lane,bench_gops,3.932
isu_lane,bench_issue_latency,5
isu_lane,bench_mbist_cycles,1286
isu_lane,cell_area_um2,2209.32
isu_lane,core_area_um2,8157.68
isu_lane,die_area_um2,8436.1
isu_lane,excepted_endpoints,0
isu_lane,exceptions,8
isu_lane,hold_slack_ns,0.004634
isu_lane,period_ns,1.01725
isu_lane,power_mw,63.921
isu_lane,setup_slack_ns,0.01545
isu_lane,synth_cells,11961
isu_lane,timed_endpoints,15001
isu_lane,wire_length_um,213692
