# Jinzhou-ISU lane partition, derivative on the 4:1 outline: limits from the specification
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_64x64 = 1.5 }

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

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# outline: 52% utilisation of the routed content, height set by the derivative's east edge
[[goal]]
figure = "die_area_um2"
max = 8610
