# Jinzhou-ISU top level: sign-off at 1105.92 MHz
include = ["signoff/isu_1106.limits.toml", "signoff/isu_bumps.toml", "signoff/isu_build.toml"]

[[mode]]
name = "func"
sdc = ["sdc/isu.sdc"]
vars = { CORE_PERIOD = "904.22" }

[[mode]]
name = "bist"
sdc = ["sdc/isu.sdc"]
vars = { CORE_PERIOD = "904.22" }

[[mode]]
name = "shift"
sdc = ["sdc/isu.sdc"]
vars = { CORE_PERIOD = "904.22" }

# BIST result, from registers beside the north strip: 500 ps of the 983.04 MHz cycle, as a share
[[timing.port]]
name = ["mbist_done", "mbist_pass"]
modes = ["func", "bist"]
output_ns = [0.0, 0.4445]

# The workload at the grade's period
[power]
workload = "test=workload +period_ns=0.90422"
