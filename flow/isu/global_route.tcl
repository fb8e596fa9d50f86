# Top global route, with repair on the routed wires

source flow/common/stage.tcl
load_stage 1 [expr {![late_constraints]}]
set_routing_layers -signal $::env(ISU_LAYERS) -clock $::env(ISU_CLOCK_LAYERS)

global_route -congestion_report_file $::env(STAGE_OUT).congestion.rpt
estimate_parasitics -global_routing
if {[late_constraints]} {
  read_constraints 1
}
report_worst_slack -max
report_worst_slack -min

# Repair on the routed wires, routed again where cells changed
global_route -start_incremental
repair_design
repair_setup_and_hold -hold_margin $::env(ISU_GRT_HOLD_MARGIN) -max_buffer_percent $::env(ISU_HOLD_BUFFER_PCT)
detailed_placement
global_route -end_incremental

# Figures after repair
estimate_parasitics -global_routing
report_design_area
foreach corner {slow fast} {
  puts "corner $corner: setup [format %.1f [worst_slack -corner $corner -max]] ps, hold [format %.1f [worst_slack -corner $corner -min]] ps"
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage
