# Top timing repair after placement

source flow/common/stage.tcl
load_stage
set_routing_layers -signal $::env(ISU_LAYERS) -clock $::env(ISU_CLOCK_LAYERS)

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Figures after repair
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1

save_stage
