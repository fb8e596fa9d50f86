# Hold spread of the routed lane: the last stage's own timing against sign-off's, end by end

# The stage's corners are loaded together, as the stage ran, and each repair corner is timed
# in turn against the sign-off tables of the same corner over every mode that sign-off times.
# The files are not remade when a setting changes, so each variant takes its own SPREAD_BUILD.
SPREAD_BUILD := $(BUILD_DIR)/hold_spread
SPREAD_STAGE := $(LANE_BUILD)/$(LANE_FINAL)
SPREAD_SIGNOFF := $(BUILD_DIR)/signoff/$(call signoff_name,isu_lane,$(FLOW_GRADE))
SPREAD_CORNERS := $(LANE_REPAIR_CORNERS)
SPREAD_TIMED := $(LANE_REPAIR_CORNERS)
SPREAD_MODE := flow
SPREAD_PARASITICS := extracted
SPREAD_SPEF :=
SPREAD_CONSTRAINTS := first
SPREAD_PATHS :=
SPREAD_MODES := func bist shift
SPREAD_NEAR := 20
# ends whose worst hold path starts at the write-back tag and valid inputs
SPREAD_ENDS := 'tag=^u_writeback\.tag_q\[([0-9]|[12][0-9]|3[01])\]\$$_DFF_P_/D$$' \
  'valid=^u_writeback\.valid_q\[[0-3]\]\$$_DFF_PN0_/D$$'
SPREAD_TABLE_slow := SS
SPREAD_TABLE_fast := FF

$(SPREAD_BUILD)/isu_lane_%.hold: $(SPREAD_STAGE).odb scripts/hold_spread.tcl flow/common/stage.tcl $(LANE_SDC)
	mkdir -p $(SPREAD_BUILD)
	$(LANE_ENV) SIGNOFF_MODE=$(SPREAD_MODE) CORNERS="$(SPREAD_CORNERS)" SPREAD_CORNER=$* \
	  SPREAD_PARASITICS=$(SPREAD_PARASITICS) SPREAD_SPEF=$(SPREAD_SPEF) SPREAD_CONSTRAINTS=$(SPREAD_CONSTRAINTS) \
	  SPREAD_PATHS='$(SPREAD_PATHS)' \
	  SPREAD_OUT=$@.new STAGE_IN=$(SPREAD_STAGE) \
	  $(call run_pnr,scripts/hold_spread.tcl,$(SPREAD_BUILD)/isu_lane_$*.log)
	$(call check_pnr_log,$(SPREAD_BUILD)/isu_lane_$*.log)
	grep '^hold_spread:' $(SPREAD_BUILD)/isu_lane_$*.log
	test ! -f $@.new.paths || mv $@.new.paths $@.paths
	mv $@.new $@

.PHONY: lane-hold-spread
lane-hold-spread: $(foreach corner,$(SPREAD_TIMED),$(SPREAD_BUILD)/isu_lane_$(corner).hold)
	$(foreach corner,$(SPREAD_TIMED),python3 scripts/hold_spread.py --stage $(SPREAD_BUILD)/isu_lane_$(corner).hold \
	  --signoff $(foreach mode,$(SPREAD_MODES),$(SPREAD_SIGNOFF)/timing/$(mode)/$(SPREAD_TABLE_$(corner))/sta.tsv) \
	  --near $(SPREAD_NEAR) --label "$(corner)" $(foreach group,$(SPREAD_ENDS),--ends $(group)) > $(SPREAD_BUILD)/isu_lane_$(corner).spread && \
	  cat $(SPREAD_BUILD)/isu_lane_$(corner).spread &&) true
