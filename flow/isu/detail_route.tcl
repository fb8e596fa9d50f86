# Top detailed route

source flow/common/stage.tcl
load_stage 1
set_routing_layers -signal $::env(ISU_LAYERS) -clock $::env(ISU_CLOCK_LAYERS)

detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -droute_end_iter $::env(ISU_ROUTE_ITERATIONS) \
  -or_seed $::env(ISU_ROUTE_SEED) -verbose 1

save_stage
