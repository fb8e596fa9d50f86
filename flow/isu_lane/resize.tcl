# Placed repair: the stitched chains are placed in, then slew, load and setup are repaired

source flow/common/stage.tcl
load_stage

set_routing_layers -signal $::env(LANE_LAYERS) -clock $::env(LANE_CLOCK_LAYERS)
global_placement -density $::env(LANE_PLACE_DENSITY) -timing_driven -incremental

# Every switching port gets a buffer of its own, so the top sees one known load and driver.
# The scan muxes are kept from repair, which would also keep their ports unbuffered, so
# they are released for this step alone.
set scan_muxes [lmap inst [[block] getInsts] {expr {[string match *_scan_mux [$inst getName]] ? $inst : [continue]}}]
foreach mux $scan_muxes {
  $mux setDoNotTouch 0
}
buffer_ports -inputs -outputs
foreach mux $scan_muxes {
  $mux setDoNotTouch 1
}
estimate_parasitics -placement
repair_design
repair_timing -setup
global_connect

save_stage
