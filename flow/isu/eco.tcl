# Timing ECO on the routed top: repair on extracted wires, then the touched nets routed again

source flow/common/stage.tcl
load_stage 1 [expr {![late_constraints]}]
set_routing_layers -signal $::env(ISU_LAYERS) -clock $::env(ISU_CLOCK_LAYERS)
read_spef $::env(STAGE_IN).spef
if {[late_constraints]} {
  read_constraints 1
}

# Fill comes out so that new cells find room, and goes back after routing.
remove_fillers
global_route -start_incremental
repair_setup_and_hold -setup_margin $::env(ISU_ECO_SETUP_MARGIN) -hold_margin $::env(ISU_HOLD_MARGIN) -max_buffer_percent $::env(ISU_HOLD_BUFFER_PCT)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -droute_end_iter $::env(ISU_ROUTE_ITERATIONS) \
  -or_seed $::env(ISU_ROUTE_SEED) -verbose 1

filler_placement $::env(ISU_FILLERS)
global_connect
check_placement

# Timing on the extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef
foreach corner {slow fast} {
  puts "corner $corner: setup [format %.1f [worst_slack -corner $corner -max]] ps, hold [format %.1f [worst_slack -corner $corner -min]] ps"
}

save_stage
set physical_only [concat $::env(TAP_CELL) $::env(ISU_FILLERS)]
write_verilog -remove_cells $physical_only $::env(STAGE_OUT).v.new
