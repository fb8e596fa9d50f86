# Checks of every landing: model, bench and mutants, the lane through global
# placement with its equivalence proof, and early sign-off of both levels

CI_CORES ?= 8
SIGNOFF := signoff

model-check:
	python3 -m unittest discover -s tests -p 'test_*.py' -v

bench:
	$(SIGNOFF) run signoff/isu.toml -j $(CI_CORES) --only lock,design,bench --out $(BUILD_DIR)/signoff/bench

ci-function:
	$(SIGNOFF) run signoff/isu.toml -j $(CI_CORES) --only lock,design,bench,mutants --out $(BUILD_DIR)/signoff/ci-isu

ci-top-early: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/isu.toml -j $(CI_CORES) --early $(TOP_NETLIST) --out $(BUILD_DIR)/signoff/ci-isu-early

ci: model-check four-state ci-function ci-lane lane-early ci-top-early

.PHONY: model-check bench ci-function ci-top-early ci

four-state:
	scripts/four_state_reset.sh $(call run_simulation,build/tb/four_state/files.f,isu_tb,1)

.PHONY: four-state
