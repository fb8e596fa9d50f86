# Placed repair: the stitched chains are placed in, then slew, load and setup are repaired

source flow/common/stage.tcl
load_stage

set_routing_layers -signal $::env(LANE_LAYERS) -clock $::env(LANE_CLOCK_LAYERS)
global_placement -density $::env(LANE_PLACE_DENSITY) -timing_driven -incremental

estimate_parasitics -placement
repair_design
repair_timing -setup
global_connect

save_stage
