# Jinzhou-ISU top level, speed grade 1105.92 MHz (nine times 122.88 Msps):
# limits from the specification. The same outline, pins and function as the
# 983.04 MHz grade; the port budgets keep the same share of the cycle.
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
period_ns = 0.90422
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

# west packet ports: 400 ps in and 450 ps out of the 983.04 MHz cycle, as shares
[[timing.port]]
name = ["pkt*"]
modes = ["func", "bist"]
input_pct = [0.0, 39.33]
output_pct = [0.0, 44.24]

# east operands and slot control: 460 ps of the 983.04 MHz cycle, as a share
[[timing.port]]
name = ["opnd*", "slot*"]
modes = ["func", "bist"]
output_pct = [0.0, 45.22]

# east write-back, from the slots' far end: 550 ps of the 983.04 MHz cycle, as a share
[[timing.port]]
name = ["wb*"]
modes = ["func", "bist"]
input_pct = [0.0, 54.07]

# register ring, on its own 100 MHz clock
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

# sustained workload, operations at the east edge per cycle of the bench
[[goal]]
figure = "bench_gops"
min = 3.9

# the same workload at 1105.92 MHz, in G operations/s
[[goal]]
figure = "gops_1106"
value = "bench_gops * 1105.92 / 983.04"
min = 4.3875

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

# the outline of the 983.04 MHz grade: the east pins set the height, three times the width
[[goal]]
figure = "die_area_um2"
max = 96140

[[goal]]
figure = "aspect"
value = "die_height_um / die_width_um"
min = 2.98
max = 3.02
