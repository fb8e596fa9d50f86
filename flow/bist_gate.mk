# Memory BIST on the final netlists of both levels together: the top's with its
# eight lanes' routed netlist, a passing run and one with a stuck bit in lane 7. The
# bench's errors run follows, whose last cases read PKT_THREAD. The runs are zero-delay
# and count cycles, so they are the same at both speed grades.

BIST_GATE_BUILD = $(BUILD_DIR)/bist-gate$(OUTLINE_SUFFIX)
BIST_TOP_NETLIST ?= $(TOP_BUILD)/final.v
BIST_LANE_NETLIST ?= $(LANE_SIGNOFF)/layout/final.v
BIST_GATE_THREADS ?= 2

# mbist_cycles of the RTL run
BIST_RTL_CYCLES := 1287
BIST_GATE_RUNS := +test=errors

bist-gate:
	python3 scripts/bist_gate.py --top-netlist $(BIST_TOP_NETLIST) --lane-netlist $(BIST_LANE_NETLIST) \
	  --work $(BIST_GATE_BUILD) --cycles $(BIST_RTL_CYCLES) $(foreach run,$(BIST_GATE_RUNS),--run "$(run)") \
	  -- $(call run_netlist_simulation,$(BIST_GATE_BUILD)/files.f,isu_tb,1,$(BIST_GATE_THREADS))

.PHONY: bist-gate
