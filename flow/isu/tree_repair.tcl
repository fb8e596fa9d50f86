# Top repair behind the clock tree: setup at the slow corner, hold at both

source flow/common/stage.tcl
load_stage 1 [expr {![late_constraints]}]
set_routing_layers -signal $::env(ISU_LAYERS) -clock $::env(ISU_CLOCK_LAYERS)
estimate_parasitics -placement
if {[late_constraints]} {
  read_constraints 1
}

repair_design
repair_timing -setup
repair_hold -hold_margin $::env(ISU_TREE_HOLD_MARGIN) -max_buffer_percent $::env(ISU_HOLD_BUFFER_PCT)

# Hold buffers at the packet inputs can sit ahead of the legality check, so
# setup is repaired once more behind them.
repair_timing -setup
detailed_placement
check_placement

# Figures after repair
estimate_parasitics -placement
report_design_area
foreach corner {slow fast} {
  puts "corner $corner: setup [format %.1f [worst_slack -corner $corner -max]] ps, hold [format %.1f [worst_slack -corner $corner -min]] ps"
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage
