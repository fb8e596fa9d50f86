# Top repair after the scan stitch: design rules, then setup with ideal clocks

source flow/common/stage.tcl
load_stage
set_routing_layers -signal $::env(ISU_LAYERS) -clock $::env(ISU_CLOCK_LAYERS)

# The stitched chains and the long scan_en net are new since global placement.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# Figures after repair
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
foreach corner {slow fast} {
  puts "corner $corner: setup [format %.1f [worst_slack -corner $corner -max]] ps, hold [format %.1f [worst_slack -corner $corner -min]] ps"
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage
