# Hold repair at both corners, behind the clock tree

source flow/common/stage.tcl
load_stage 1
set_routing_layers -signal $::env(LANE_LAYERS) -clock $::env(LANE_CLOCK_LAYERS)
estimate_parasitics -placement

report_worst_slack -min -digits 1
repair_hold -hold_margin $::env(LANE_HOLD_MARGIN) -setup_margin $::env(LANE_SETUP_MARGIN)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns
save_stage
