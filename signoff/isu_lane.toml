# Lane partition sign-off
include = "signoff/isu_lane.limits.toml"
design = "designs/isu_lane.json"

[files]
synth = "build/isu_lane/synth/isu_lane.v"
def = "build/isu_lane/6_2_eco.def"
gds = "build/isu_lane/isu_lane.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["sdc/isu_lane.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/isu_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/isu_lane.sdc"]

# Each input's latest arrival is the top's, timed flat over all eight lanes, plus 10 to 45 ps, and
# its earliest the top's less 10 to 15 ps (the plan's lane port budgets).

# operand selects, west, from the dispatch logic beside u_lane3
[[timing.port]]
name = ["ctl_sel*"]
input_ns = [0.045, 0.850]

# read control, west
[[timing.port]]
name = ["ctl_rd_*"]
input_ns = [0.060, 0.870]

# BIST operation, west, from the controller at the north end
[[timing.port]]
name = ["mbist_active", "mbist_clear", "mbist_write", "mbist_read", "mbist_addr*", "mbist_data*"]
input_ns = [0.040, 0.760]

# the top's synchronised reset, west
[[timing.port]]
name = ["rst_n"]
input_ns = [0.060, 0.660]

[[timing.port]]
name = ["mbist_fail*"]
output_ns = [0.0, 0.680]

# write-back data, east
[[timing.port]]
name = ["wb_*_data*"]
input_ns = [-0.005, 0.740]

# write-back valids and tags, east, from the middle channel along the east strip
[[timing.port]]
name = ["wb_*_valid"]
input_ns = [0.020, 0.820]

[[timing.port]]
name = ["wb_*_tag*"]
input_ns = [0.020, 0.850]

# operands, east
[[timing.port]]
name = ["opnd_*"]
output_ns = [0.0, 0.560]

# scan ports, west: in shift the top's scan ports and its west column, and like the west
# control in the other modes
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.017, 2.840]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.800]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist"]
input_ns = [0.017, 0.600]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan flops replace the plain ones after the floorplan, and the chains are stitched
# after the first global placement. The RTL ties scan_out low and leaves scan_in unread.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout"
