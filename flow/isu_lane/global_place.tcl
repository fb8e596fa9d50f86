# First global placement, before the scan chains are stitched

source flow/common/stage.tcl
load_stage

set_routing_layers -signal $::env(LANE_LAYERS) -clock $::env(LANE_CLOCK_LAYERS)
global_placement -density $::env(LANE_PLACE_DENSITY) -timing_driven

save_stage
