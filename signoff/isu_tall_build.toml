# Jinzhou-ISU top level of the derivative on the 4:1 outline: the build that its sign-off judges
design = "designs/isu.json"
patience = 4

# A partial run may name another build of the top, as -D top=build/next/isu_tall, or
# an earlier stage's DEF, as -D final=3_3_resize.
[vars]
lane = "build/isu_lane_tall"
top = "build/isu_tall"
final = "final"

[files]
synth = "$top/synth/isu.v"
def = "$top/$final.def"
gds = "$top/final.gds"

# The derivative keeps release 2.0's ports and their order along each edge, at new places
# on a new outline. The start file is release 1.3's outline and pins, which release 2.0 keeps.
[frozen]
start = "views/isu_outline_pins.def"
keep = ["ports", "pin_order"]
reason = "the derivative keeps release 2.0's ports and their order along every edge"

# Packet bits that the interface ignores
[[allow]]
what = "unread_input"
names = ["pkt*_data[103]", "pkt*_data[104]", "pkt*_data[105]", "pkt*_data[106]", "pkt*_data[107]", "pkt*_data[108]", "pkt*_data[117]", "pkt*_data[143]", "pkt*_data[144]", "pkt*_data[145]", "pkt*_data[146]", "pkt*_data[147]", "pkt*_data[148]", "pkt*_data[157]"]
reason = "the use-c bit and the source c field of the ALU and permute operations (bits 37 and 28:23 of operations 2 and 3) are ignored by the interface"

# Budgets of the plan for ports that the specification leaves open
# The scan ports shift at 100 MHz, so the tester gets 2 ns on each side. The
# other modes keep the same delays on ports that carry nothing there.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after the first global placement"

[power]
mode = "func"
