# Jinzhou-ISU top level of the derivative on the 4:1 outline: sign-off at 983.04 MHz
include = ["signoff/isu_tall.limits.toml", "signoff/isu_tall_bumps.toml", "signoff/isu_tall_build.toml"]

# The lane partition, hardened once and placed eight times, with the power of its own
# sign-off run at this grade. Its LEF is the top's copy, whose obstructions leave the
# edge pins open.
[[macro]]
name = "isu_lane"
lef = "$top/lane/isu_lane.lef"
gds = "$lane/isu_lane.gds"
lib = { slow = "$lane/isu_lane_slow.lib", typical = "$lane/isu_lane_typical.lib", fast = "$lane/isu_lane_fast.lib" }
report = "build/signoff/isu_lane_tall/report.json"

[[mode]]
name = "func"
sdc = ["sdc/isu.sdc"]
vars = { CORE_PERIOD = "1017.25" }

[[mode]]
name = "bist"
sdc = ["sdc/isu.sdc"]
vars = { CORE_PERIOD = "1017.25" }

[[mode]]
name = "shift"
sdc = ["sdc/isu.sdc"]
vars = { CORE_PERIOD = "1017.25" }

# BIST result, from registers beside the north strip: 500 ps of the 983.04 MHz cycle, as a share
[[timing.port]]
name = ["mbist_done", "mbist_pass"]
modes = ["func", "bist"]
output_ns = [0.0, 0.5]
