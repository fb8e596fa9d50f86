# Checks of every landing: model, bench with coverage and mutants, the lane through global
# placement with its equivalence proof, and early sign-off of both levels

CI_CORES ?= 8
SIGNOFF := signoff

model-check:
	python3 -m unittest discover -s tests -p 'test_*.py' -v

bench:
	$(SIGNOFF) run signoff/isu.toml -j $(CI_CORES) --only lock,design,bench --out $(BUILD_DIR)/signoff/bench

ci-function:
	$(SIGNOFF) run signoff/isu.toml -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/ci-isu

# The early run of the top needs only its netlist, synthesised from the RTL against
# the routed lane's own slow view.
ci-top-early:
	$(MAKE) lane-views
	$(MAKE) TOP_LANE_LIB=$(LANE_BUILD)/isu_lane_slow.lib TOP_LANE_LEF=$(LANE_BUILD)/isu_lane.lef $(TOP_SYNTH_ECO)/isu.v
	$(SIGNOFF) run signoff/isu.toml -j $(CI_CORES) --early $(TOP_SYNTH_ECO)/isu.v --out $(BUILD_DIR)/signoff/ci-isu-early

CI_STEPS := model-check four-state ci-function ci-lane lane-early ci-top-early

ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

.PHONY: model-check bench ci-function ci-top-early ci ci-steps

four-state:
	scripts/four_state_reset.sh $(call run_simulation,build/tb/four_state/files.f,isu_tb,1)

.PHONY: four-state

# Scan shift through every chain of the final netlists, the lane's alone and the
# top's with its eight lanes, with chain order from the stitching step
SCAN_SHIFT_BUILD := $(BUILD_DIR)/verif/scan_shift
SCAN_SHIFT_LANE_NETLIST ?= $(TOP_LANE_NETLIST)

scan-shift:
	status=0; \
	python3 scripts/scan_shift.py --top isu_lane --netlist $(SCAN_SHIFT_LANE_NETLIST) \
	  --chains $(LANE_BUILD)/3_2_scan.chains --work $(SCAN_SHIFT_BUILD)/isu_lane \
	  -- $(call run_simulation,$(SCAN_SHIFT_BUILD)/isu_lane/files.f,scan_shift_tb,1) || status=1; \
	python3 scripts/scan_shift.py --top isu --netlist $(TOP_BUILD)/final.v --chains $(TOP_BUILD)/3_2_scan.chains \
	  --lane-netlist $(SCAN_SHIFT_LANE_NETLIST) --lane-chains $(LANE_BUILD)/3_2_scan.chains \
	  --work $(SCAN_SHIFT_BUILD)/isu -- $(call run_simulation,$(SCAN_SHIFT_BUILD)/isu/files.f,scan_shift_tb,1) || status=1; \
	exit $$status

.PHONY: scan-shift

# Every level from the sources to GDS, the sign-off command on each, and the
# project's own checks. The top is built as release 1.2 and brought to the RTL by its
# metal-only ECO stages; the checks of the base against release 1.2 and of the ECO'd
# top against the base follow sign-off. It runs outside CI and takes about two hours.
SIGNOFF_CORES ?= 8

signoff:
	status=0; \
	$(MAKE) lane-route lane-views lane-gds lane-checks lane-pictures || status=1; \
	$(SIGNOFF) run signoff/isu_lane.toml -j $(SIGNOFF_CORES) --record --out $(BUILD_DIR)/signoff/isu_lane || status=1; \
	$(MAKE) top-lane-views top-route top-gds top-base-gds top-synth-eco top-timing top-picture || exit 1; \
	$(SIGNOFF) run signoff/isu.toml -j $(SIGNOFF_CORES) --record --out $(BUILD_DIR)/signoff/isu || status=1; \
	for step in top-base-check top-base-figures top-base-layers top-equiv top-equiv-base \
	    top-checks flat-timing scan-shift four-state bist-gate; do \
	  $(MAKE) $$step || status=1; \
	done; exit $$status

.PHONY: signoff
