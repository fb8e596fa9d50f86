name,figure,value
isu_lane,bench_forward_latency,2
isu_lane,bench_gops,3.932
isu_lane,bench_issue_latency,5
isu_lane,bench_mbist_cycles,1286
isu_lane,cell_area_um2,2286.73
isu_lane,core_area_um2,8337.19
isu_lane,die_area_um2,8618.76
isu_lane,excepted_endpoints,0
isu_lane,exceptions,8
isu_lane,hold_slack_ns,0.00882
isu_lane,period_ns,1.01725
isu_lane,power_mw,64.1106
isu_lane,setup_slack_ns,0.066455
isu_lane,synth_cells,11998
isu_lane,timed_endpoints,15049
isu_lane,wire_length_um,213058
