# Lane partition of the derivative on the 4:1 outline: the build that its sign-off judges
design = "designs/isu_lane.json"

[files]
synth = "build/isu_lane_tall/synth/isu_lane.v"
def = "build/isu_lane_tall/6_2_eco.def"
gds = "build/isu_lane_tall/isu_lane.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

# Scan flops replace the plain ones after the floorplan, and the chains are stitched
# after the first global placement. The RTL ties scan_out low and leaves scan_in unread.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout"
