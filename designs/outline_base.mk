# Release 2.0's outline: three times as tall as wide, signed off at both speed grades

OUTLINE_SUFFIX :=
GRADES := 983 1106
FLOW_GRADE := 1106

# lane
# The outline derived for release 1.1 and kept since, so that the top's outline, which
# follows the lane's size, stays release 1.3's
LANE_DIE := 134.676 62.640
# The macro columns span 4% to 55% of the core's width. Spread further east, they crowd the
# horizontal tracks beside the eastmost columns at global route.
LANE_MACRO_WEST := 0.04
LANE_MACRO_EAST := 0.55
# Spare clusters on a grid over the core, columns by rows: 21 clusters of 12 gates are
# 1.5% of the lane's logic cells, and the grid's pitch of 18.9 x 20.5 um leaves every
# point within 20 um of a grid point before the clusters step around the macros.
LANE_SPARE_GRID := 7 3
# Release 2.0's ECO read the SDC before its extraction, so its hold at SS came out about
# 6 ps below the ECO's own figure at the input registers. The lane stays as released.
LANE_ECO_LATE_SDC := 0

# top
TOP_ASPECT := 3
# Release 1.3's die, rows, lanes and pins, written once from its routed top by
# `make top-frozen-view FROZEN_FROM=DEF`. The top keeps them, and sign-off's
# frozen check holds the final layout to them. The file places the eight lanes but
# no standard cell and no wire: sign-off's frozen check stopped on a start that
# placed no cell at all ("start.v holds no cell in isu").
TOP_FROZEN := views/isu_outline_pins.def
# Bump grid pitch of the core above, um; empty spreads the columns and rows evenly over the die,
# which on this die gives the core's 35.8 um
TOP_BUMP_PITCH :=
# Spare clusters on grids, columns by rows, over the west column (w00 on) and the east
# strip (e00 on, without the flop): 44 clusters of 12 gates and 22 of 11 are 1.4% of the
# top's logic cells, and every point of both lies within 22 um of a grid point.
TOP_SPARE_WEST := 2 22
TOP_SPARE_EAST := 1 22
# The top's copy of the lane's abstract leaves its edge pins' holes open whole.
TOP_LANE_ABSTRACT_FLAGS := 
# The top's copies of the lane's views hold only the input budgets, and the layout flow
# leaves the scan ports untimed. This outline's layouts keep the output and shift budgets
# by their margins (make flat-timing).
TOP_LANE_VIEW_FLAGS :=
TOP_FLOW_SCAN_DELAY :=
# Skew bound of the top's tree, ps. At 30 ps the first layouts of release 2.1 read setup
# at 904.22 ps down to -7.3 ps on a queue's read pointer, launched 26.5 ps after its
# capture once pessimism was removed; at 20 ps the same flow read +5.1 ps.
TOP_CLOCK_MAX_SKEW := 20
# Hold margin of the top's ECO, ps (*Jinzhou-ISU plan*, section Margins)
TOP_HOLD_MARGIN := 12
# The top's stages behind the tree read the SDC once their wires have parasitics, so that
# the port budgets count from the register that sign-off takes. Read before, on the first
# layout of release 2.1, the stages timed the packet inputs 9 ps better than sign-off,
# which read -6.9 ps at 904.22 ps from a reference register of its own.
TOP_LATE_SDC := 1
