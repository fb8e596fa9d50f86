# Jinzhou-ISU top level: sign-off configuration of the implementation
include = ["signoff/isu.limits.toml", "signoff/isu_bumps.toml"]
design = "designs/isu.json"
patience = 4

[vars]
lane = "build/isu_lane"

[files]
synth = "build/isu/synth/isu.v"
def = "build/isu/final.def"
gds = "build/isu/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/isu.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/isu.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/isu.sdc"]

# The lane partition, hardened once and placed eight times
[[macro]]
name = "isu_lane"
lef = "$lane/isu_lane.lef"
gds = "$lane/isu_lane.gds"
lib = { slow = "$lane/isu_lane_slow.lib", typical = "$lane/isu_lane_typical.lib", fast = "$lane/isu_lane_fast.lib" }

# The register-file macro inside each lane. The kit's model has other ports
# than its LEF and Liberty, so the project's own model stands in.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

# Crossings between clk and ring_clk, and the asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_config.request$*", "u_control.u_status.request$*", "u_control.u_config.u_request_sync.q$*", "u_control.u_status.u_request_sync.q$*"]
reason = "request and acknowledge of the four-phase handshakes that carry the configuration to the core and the status to the ring, each into a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_config.holding*", "u_control.u_status.holding*"]
reason = "holding registers, loaded only while their handshake is idle and read in the cycle after the synchronised request rises"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
reason = "the BIST start pin is asynchronous and passes a two-stage synchroniser before its edge is taken"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "each reset is asserted asynchronously and released through a two-stage synchroniser in its own domain, and the ring domain sees the core reset through one of its own"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers, so in scan test the tester drives the flops' resets from the pins"

# Ports that a mode leaves idle, which its SDC cuts
[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func", "bist"]
reason = "the scan inputs carry data only in shift mode, where they are timed against their chain's clock"

[[crossing]]
scheme = "other"
from = ["pkt*_valid", "pkt*_data", "wb_*_valid", "wb_*_tag", "wb_*_data"]
modes = ["shift"]
reason = "the functional inputs are idle during scan shift, which times only the chains and the ring"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after the first global placement"

[power]
mode = "func"
