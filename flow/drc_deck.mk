# The flow's whole KLayout deck on a merged GDS, in windows with borders, one count per rule.
# Parts run in the background with DRC_DECK_BACKGROUND=1; a second call runs only what is missing.

DRC_DECK_GDS ?= $(TOP_BUILD)/final.gds
DRC_DECK_TOP ?= isu
DRC_DECK_WORK ?= $(BUILD_DIR)/drc_deck/$(DRC_DECK_TOP)
DRC_DECK_JOBS ?= 5
DRC_DECK_MODE ?= tiled
DRC_DECK_SPLIT ?= group
DRC_DECK_WINDOW ?= 40
DRC_DECK_LATCHUP_WINDOW ?= 90
DRC_DECK_PART_MINUTES ?= 60
DRC_DECK_BACKGROUND ?= 0
PYTHON_EXE ?= python3

drc-deck:
	$(PYTHON_EXE) scripts/drc_deck.py run --gds $(DRC_DECK_GDS) --top $(DRC_DECK_TOP) --work $(DRC_DECK_WORK) \
	  --mode $(DRC_DECK_MODE) --split $(DRC_DECK_SPLIT) --window $(DRC_DECK_WINDOW) \
	  --latchup-window $(DRC_DECK_LATCHUP_WINDOW) --jobs $(DRC_DECK_JOBS) --part-minutes $(DRC_DECK_PART_MINUTES) \
	  $(if $(filter 1,$(DRC_DECK_BACKGROUND)),--background)

drc-deck-counts:
	$(PYTHON_EXE) scripts/drc_deck.py merge --work $(DRC_DECK_WORK)

# Where the markers lie, by level and by the cells, wires and vias that they touch
DRC_DECK_TOP_DEF ?= $(TOP_BUILD)/final.def
DRC_DECK_LANE_DEF ?= $(LANE_BUILD)/$(LANE_FINAL).def

drc-deck-where:
	$(PYTHON_EXE) scripts/drc_where.py --work $(DRC_DECK_WORK) --top-def $(DRC_DECK_TOP_DEF) --lane-def $(DRC_DECK_LANE_DEF)

.PHONY: drc-deck drc-deck-counts drc-deck-where
