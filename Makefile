# Jinzhou-ISU build: synthesis, layout and checks of the lane and the top

include flow/common/common.mk
include tools/tools.mk
include flow/isu_lane/isu_lane.mk
include flow/hold_spread.mk
-include flow/isu/isu.mk
include flow/handoff.mk
include flow/bist_gate.mk
include flow/drc_deck.mk
include flow/formal.mk
include flow/ci.mk

.DEFAULT_GOAL := ci
