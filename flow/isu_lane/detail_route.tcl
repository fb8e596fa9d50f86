# Detailed route

source flow/common/stage.tcl
load_stage 1
lassign [split $::env(LANE_LAYERS) -] bottom top

detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc [file normalize $::env(STAGE_OUT).drc.rpt.new] -droute_end_iter $::env(LANE_ROUTE_ITERATIONS) \
  -or_seed $::env(LANE_ROUTE_SEED) -verbose 1

save_stage
