# Top global placement around the fixed lanes

source flow/common/stage.tcl
load_stage
set_routing_layers -signal $::env(ISU_LAYERS) -clock $::env(ISU_CLOCK_LAYERS)

# Port buffers
# Every port gets a buffer of its own, so the east strip holds one for each
# operand and write-back bit beside its lane's pin. They are of the base
# flavour to keep the SLVT share for timing repair.
buffer_ports -buffer_cell $::env(ISU_PORT_BUFFER)

global_placement -timing_driven -density $::env(ISU_PLACE_DENSITY)
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Figures at placement
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage
