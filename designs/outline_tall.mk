# The derivative's outline: four times as tall as wide, for an east edge of about 620 um,
# at 983.04 MHz only

OUTLINE_SUFFIX := _tall
GRADES := 983
FLOW_GRADE := 983

# lane
# 270 rows keep every lane origin on the 0.192 um grid that M4 and M6 share, with 3.132 um
# channels. The width holds release 2.0's routed content at the same core area (8,160 um2).
LANE_DIE := 115.776 72.900
# The eight macros keep release 2.0's two staggered rows. The core is 10.3 um taller, so
# the rows stand 15.7 um apart rather than 5.5 um, a band across the whole width.
# Their east bound gives the crossbar and the east registers release 2.0's area.
# The first macro stands 3.7 um in from the core's west edge, so that a spare cluster fits
# beside it and the core's south-west corner lies within reach of one.
LANE_MACRO_WEST := 0.05
LANE_MACRO_EAST := 0.54
# Spare clusters: six columns by four rows, 24 clusters of 12 gates. On seven by three, with
# the first macro 2.5 um in from the core's edge, the south-west cluster stepped round it,
# 28.3 um from the core's corner.
LANE_SPARE_GRID := 6 4
# The ECO reads the SDC after its extraction, so that the input budgets count from the
# register that sign-off takes (*Lane hold spread at the slow corner*).
LANE_ECO_LATE_SDC := 1

# top
TOP_ASPECT := 4
TOP_FROZEN :=
# The core's bumps stand on its own 35.8 um grid, so the die sits on it with an offset
# that lands four columns and 17 rows.
TOP_BUMP_PITCH := 35.8
TOP_SPARE_WEST := 2 22
TOP_SPARE_EAST := 1 22
# The top's copy of the lane's abstract keeps the tracks inside its edge pins' holes that
# carry no pin closed. Open, a top wire ended on one 34 nm from the lane's own wire end at
# u_lane0 and u_lane5, against M4's 40 nm (sign-off's DRC, M4.S.2).
TOP_LANE_ABSTRACT_FLAGS := --close-free-tracks
# The top's copies of the lane's views hold the output budgets too, so that the top's repair
# gives the path from each lane output no more than its budget. Without them, the top read
# u_lane0's mbist_fail[7] 79 ps inside the cycle on the lane's own arc, and flat timing found
# it 9.6 ps after its 680.1 ps budget: the top's wire from the pin ran 600 um through twelve
# BUFx2 that only its slew repair had placed.
TOP_LANE_VIEW_FLAGS := --output-budgets
# The layout flow times the core chains' scan ports at the functional period with this
# latest outside delay, ps, so that its repair holds each scan wire to a lane within the
# lane's shift budgets: the lane's 600 ps scan budget of the functional cycle less the
# 920 ps that its 2,920 ps shift budget leaves the top after the 2 ns outside (2,910 ps out
# leaves 910). Untimed, the scan wire to u_lane0's scan_in[13] ran 952 ps through 28 BUFx2
# and arrived 39.1 ps after the lane's budget in shift.
TOP_FLOW_SCAN_DELAY := -320
# Hold margin of the top's ECO, ps. The tree from the north edge clocks the south lanes
# late: at 12 ps flat timing read hold at FF 2.0 ps short at u_lane0's write-back data
# registers, whose clock came 22 ps after the mean, where the top's own timing with the
# lanes' views read them above 12 ps.
TOP_HOLD_MARGIN := 16
# Skew bound of the top's tree, ps
TOP_CLOCK_MAX_SKEW := 30
# The top's stages behind the tree read the SDC once their wires have parasitics. Picked
# before, the port budgets' reference register came out 113 ps after the top's mean at FF on
# the global route's wires, and the repair padded 6,032 hold buffers at the lanes' operand
# ports and crowded the east strip beside u_lane4 (2,167 hold misses, overflow 1,099).
TOP_LATE_SDC := 1
