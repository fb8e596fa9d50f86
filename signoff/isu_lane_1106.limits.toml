# Jinzhou-ISU lane partition, speed grade 1105.92 MHz: limits from the specification.
# The macros' power estimate scales with the clock: 1.5 mW at 983.04 MHz.
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_64x64 = 1.6875 }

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

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# the outline of the 983.04 MHz grade: 52% utilisation, height set by the east pins
[[goal]]
figure = "die_area_um2"
max = 8610
