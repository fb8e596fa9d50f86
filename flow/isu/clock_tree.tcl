# Top clock trees: clk to the top's registers, its clock gates and the lanes'
# clock pins, and ring_clk to the ring

source flow/common/stage.tcl
load_stage
set_routing_layers -signal $::env(ISU_LAYERS) -clock $::env(ISU_CLOCK_LAYERS)
estimate_parasitics -placement

set_cts_config -buf_list $::env(ISU_CLOCK_BUFFERS) -root_buf $::env(ISU_CLOCK_ROOT)

# The lanes' views carry their own insertion delay, which the tree takes into
# account when it balances their clock pins against the top's registers.
build_clock_tree $::env(ISU_CLOCK_MAX_SKEW) $::env(ISU_CLOCK_MAX_SLEW) $::env(ISU_CLOCK_CLUSTER)
detailed_placement
check_placement

# Tree figures
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

save_stage
