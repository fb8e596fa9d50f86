# Jinzhou-ISU top level, derivative on the 4:1 outline: limits from the specification
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, functional and at-speed BIST
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.030]

# core clock, scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# register ring
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "bist", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# west packet ports
[[timing.port]]
name = ["pkt*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

# east operands and slot control
[[timing.port]]
name = ["opnd*", "slot*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.460]

# east write-back, from the slots' far end
[[timing.port]]
name = ["wb*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.550]

# register ring
[[timing.port]]
name = ["ring*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained workload, operations at the east edge
[[goal]]
figure = "bench_gops"
min = 3.9

# memory BIST over all 64 macros
[[goal]]
figure = "bench_mbist_cycles"
max = 15000

# packet to its operands, no contention
[[goal]]
figure = "bench_issue_latency"
max = 7

# write-back to a dependent operand
[[goal]]
figure = "bench_forward_latency"
max = 3

# outline of the derivative: the small-cell core's east edge sets the height, four times the width
[[goal]]
figure = "die_area_um2"
max = 96140

[[goal]]
figure = "aspect"
value = "die_height_um / die_width_um"
min = 3.98
max = 4.02
