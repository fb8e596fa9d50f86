# Checks of every landing: model, bench with coverage and mutants, the lane through global
# placement with its equivalence proof, and early sign-off of both levels, for each outline

CI_CORES ?= 8
SIGNOFF := signoff

model-check:
	python3 -m unittest discover -s tests -p 'test_*.py' -v

bench:
	$(SIGNOFF) run signoff/isu.toml -j $(CI_CORES) --only lock,design,bench --out $(BUILD_DIR)/signoff/bench

ci-function:
	$(SIGNOFF) run signoff/isu.toml -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/ci-isu

# The early run of the top needs only its netlist, synthesised from the RTL against
# the routed lane's own slow view. Both grades' runs go side by side, after the
# check of the netlist's synchroniser first stages.
ci-top-early:
	$(MAKE) lane-views
	$(MAKE) TOP_LANE_LIB=$(LANE_BUILD)/isu_lane_slow.lib TOP_LANE_LEF=$(LANE_BUILD)/isu_lane.lef $(TOP_NETLIST)
	status=0; jobs=; \
	$(call top_sync_stages,$(TOP_NETLIST)) || status=1; \
	for name in $(foreach grade,$(GRADES),$(call signoff_name,isu,$(grade))); do \
	  $(SIGNOFF) run signoff/$$name.toml -j $(CI_CORES) --early $(TOP_NETLIST) --out $(BUILD_DIR)/signoff/ci-$$name-early \
	    > $(BUILD_DIR)/signoff/ci-$$name-early.log 2>&1 & jobs="$$jobs $$!"; \
	done; for job in $$jobs; do wait $$job || status=1; done; \
	for name in $(foreach grade,$(GRADES),$(call signoff_name,isu,$(grade))); do \
	  echo "== $$name"; tail -15 $(BUILD_DIR)/signoff/ci-$$name-early.log; \
	done; exit $$status

# Both outlines take the same steps, each in its own build folders, side by side. Each
# outline's log is printed whole once both have finished.
CI_OUTLINE_STEPS := ci-lane lane-early ci-top-early
CI_STEPS := model-check four-state ci-function ci-layout

ci-layout:
	mkdir -p $(BUILD_DIR)/ci
	status=0; jobs=; for outline in $(OUTLINES); do \
	  $(MAKE) -k --no-print-directory OUTLINE=$$outline $(CI_OUTLINE_STEPS) > $(BUILD_DIR)/ci/$$outline.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; for job in $$jobs; do wait $$job || status=1; done; \
	for outline in $(OUTLINES); do echo "== outline $$outline"; cat $(BUILD_DIR)/ci/$$outline.log; done; \
	exit $$status

ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

.PHONY: model-check bench ci-function ci-top-early ci-layout ci ci-steps

four-state:
	scripts/four_state_reset.sh $(call run_simulation,build/tb/four_state/files.f,isu_tb,1)

.PHONY: four-state

# Scan shift through every chain of the final netlists, the lane's alone and the
# top's with its eight lanes, with chain order from the stitching step
SCAN_SHIFT_BUILD := $(BUILD_DIR)/verif/scan_shift$(OUTLINE_SUFFIX)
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

# Every level of each outline from the sources to GDS, the sign-off command on each at
# the outline's speed grades, and the project's own checks. The two grades' runs of a
# level go side by side. It runs outside CI and takes about two hours an outline.
SIGNOFF_CORES ?= 7
# --record writes each run's figures to runs/signoff.csv; --release judges them against it,
# with the release bars.
SIGNOFF_RECORD ?= --record
signoff_names = $(foreach grade,$(GRADES),$(call signoff_name,$(1),$(grade)))

# level, then the names of its sign-off configurations
define signoff_level
	status=0; jobs=; for name in $(2); do \
	  mkdir -p $(BUILD_DIR)/signoff && \
	  $(SIGNOFF) run signoff/$$name.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(BUILD_DIR)/signoff/$$name \
	    > $(BUILD_DIR)/signoff/$$name.log 2>&1 & jobs="$$jobs $$!"; \
	done; for job in $$jobs; do wait $$job || status=1; done; \
	for name in $(2); do echo "== $$name"; tail -3 $(BUILD_DIR)/signoff/$$name.log; done; exit $$status
endef

.PHONY: signoff signoff-outline signoff-lane signoff-top
signoff-lane:
	$(call signoff_level,isu_lane,$(call signoff_names,isu_lane))
signoff-top:
	$(call signoff_level,isu,$(call signoff_names,isu))

# The outlines go side by side, each with its log in build/. The four-state reset run and
# the mutant proofs read only the RTL, so they run once.
signoff:
	mkdir -p $(BUILD_DIR)
	status=0; jobs=; for outline in $(OUTLINES); do \
	  $(MAKE) --no-print-directory OUTLINE=$$outline signoff-outline > $(BUILD_DIR)/signoff-$$outline.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; for job in $$jobs; do wait $$job || status=1; done; \
	for step in four-state mutant-proofs; do $(MAKE) --no-print-directory $$step || status=1; done; \
	for outline in $(OUTLINES); do echo "== outline $$outline, build/signoff-$$outline.log"; \
	  grep -E '^(== |SIGNOFF|check_top:.*(PASS|FAIL)|flat_timing: (PASS|FAIL)|make.*Error)' $(BUILD_DIR)/signoff-$$outline.log; \
	done; exit $$status

signoff-outline:
	status=0; \
	$(MAKE) lane-route lane-views lane-gds lane-checks lane-pictures || status=1; \
	$(MAKE) signoff-lane || status=1; \
	$(MAKE) top-lane-views top-route top-gds top-timing top-picture top-bumps || exit 1; \
	$(MAKE) signoff-top || status=1; \
	for step in top-equiv top-checks flat-timing scan-shift bist-gate; do \
	  $(MAKE) $$step || status=1; \
	done; exit $$status
