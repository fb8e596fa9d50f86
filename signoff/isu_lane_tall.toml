# Lane partition of the derivative on the 4:1 outline: sign-off at 983.04 MHz
include = ["signoff/isu_lane_tall.limits.toml", "signoff/isu_lane_tall_build.toml"]

[[mode]]
name = "func"
sdc = ["sdc/isu_lane.sdc"]
vars = { CORE_PERIOD = "1017.25", LANE_OUTLINE = "tall" }

[[mode]]
name = "bist"
sdc = ["sdc/isu_lane.sdc"]
vars = { CORE_PERIOD = "1017.25", LANE_OUTLINE = "tall" }

[[mode]]
name = "shift"
sdc = ["sdc/isu_lane.sdc"]
vars = { CORE_PERIOD = "1017.25", LANE_OUTLINE = "tall" }

# Each input's latest arrival and each output's required time keep their share of the
# cycle, and the earliest arrival is the top's less a margin (the plan's lane port budgets).

# operand selects, west, from the dispatch logic beside u_lane3
[[timing.port]]
name = ["ctl_sel*"]
input_ns = [0.045, 0.85]

# read control, west
[[timing.port]]
name = ["ctl_rd_*"]
input_ns = [0.06, 0.87]

# BIST operation, west, from the controller at the north end
[[timing.port]]
name = ["mbist_active", "mbist_clear", "mbist_write", "mbist_read", "mbist_addr*", "mbist_data*"]
input_ns = [0.04, 0.76]

# the top's synchronised reset, west
[[timing.port]]
name = ["rst_n"]
input_ns = [0.06, 0.66]

[[timing.port]]
name = ["mbist_fail*"]
output_ns = [0.0, 0.68]

# write-back data, east
[[timing.port]]
name = ["wb_*_data*"]
input_ns = [-0.005, 0.74]

# write-back valids and tags, east, from the middle channel along the east strip
[[timing.port]]
name = ["wb_*_valid"]
input_ns = [0.02, 0.82]

[[timing.port]]
name = ["wb_*_tag*"]
input_ns = [0.02, 0.85]

# operands, east
[[timing.port]]
name = ["opnd_*"]
output_ns = [0.0, 0.56]

# scan ports, west: in shift the top's scan ports and its west column, about 600 um from
# the north edge to u_lane0 on this outline, and like the west control in the other modes
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.017, 2.920]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.910]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist"]
input_ns = [0.017, 0.6]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
