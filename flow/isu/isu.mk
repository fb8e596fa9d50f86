# Top level: synthesis with the lanes as hardened blocks, then layout to GDS

TOP_BUILD := $(BUILD_DIR)/isu$(OUTLINE_SUFFIX)
TOP_DESIGN := designs/isu.json
TOP_SDC := sdc/isu.sdc
# The lane is a hardened block at the top, so its own module is left out of the top's synthesis.
TOP_RTL := $(filter-out rtl/isu_lane.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))'))

# Lane views
# The top works from its own copy of the lane's routed views, taken by
# `make top-lane-views`, so that a lane run in progress never changes a top
# stage halfway. The copy of the LEF has the lane's edge pins cut out of its
# obstructions, and sign-off reads that copy too.
TOP_LANE := $(TOP_BUILD)/lane
TOP_LANE_LEF := $(TOP_LANE)/isu_lane.lef
TOP_LANE_LIB := $(TOP_LANE)/isu_lane_slow.lib
TOP_LANE_FAST_LIB := $(TOP_LANE)/isu_lane_fast.lib

# synthesis
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_NETLIST := $(TOP_SYNTH)/isu.v

# floorplan
# The outline's aspect (TOP_ASPECT) and, where it keeps a released outline and pins, the
# start file that holds them (TOP_FROZEN) are the outline's.
TOP_FROZEN_SOURCE := release 1.3's routed top, rebuilt from commit 9c270b3, whose build inputs are release 1.3's (commit a2a6ab0)
.PHONY: top-frozen-view
top-frozen-view:
	test -n "$(TOP_FROZEN)" || { echo "top-frozen-view: the $(OUTLINE) outline keeps no released outline" >&2; exit 1; }
	test -n "$(FROZEN_FROM)" || { echo "top-frozen-view: name release 1.3's final DEF as FROZEN_FROM" >&2; exit 1; }
	python3 scripts/outline_pins.py --def $(FROZEN_FROM) --source "$(TOP_FROZEN_SOURCE)" --blocks isu_lane \
	  --output $(TOP_FROZEN)
TOP_OUTLINE := $(TOP_BUILD)/outline
TOP_PINS := $(TOP_BUILD)/pins.tcl
TOP_TAP_DISTANCE := 25

# scan: the top's chains follow the lanes' 120, clk first and ring_clk last
TOP_SCAN_FIRST_PORT := 120
TOP_SCAN_CLOCKS := clk ring_clk
TOP_SCAN_CHAINS := 21 1
TOP_SCAN_MAX_LENGTH := 400
TOP_SCAN_NO_END := *.meta*

# Synchroniser first stages, found from the netlist's structure, must be exactly the
# flops that TOP_SCAN_NO_END names: the class of each input (a clock, asynchronous
# or static) and the holding registers that the constraints read as qualified
# crossings. The top holds eight: three reset synchronisers, the BIST start's and
# the four of the two handshakes. The lane holds none.
TOP_SYNC_PORTS := clk:clock ring_clk:clock rst_n:async ring_rst_n:async mbist_start:async \
  test_mode:static scan_en:static scan_in*:static mbist_mode:static ring_in_*:ring_clk ring_out_ready:ring_clk *:clk
TOP_SYNC_QUALIFIED := u_control.u_config.holding* u_control.u_status.holding*
TOP_SYNC_STAGES := 8
LANE_SYNC_PORTS := clk:clock test_mode:static scan_en:static scan_in*:static *:clk
top_sync_stages = python3 scripts/check_sync_stages.py --netlist $(1) --module isu --ports '$(TOP_SYNC_PORTS)' \
  --qualified '$(TOP_SYNC_QUALIFIED)' --no-end '$(TOP_SCAN_NO_END)' --expect $(TOP_SYNC_STAGES)
lane_sync_stages = python3 scripts/check_sync_stages.py --netlist $(1) --module isu_lane --clocks clk \
  --ports '$(LANE_SYNC_PORTS)' --no-end '$(TOP_SCAN_NO_END)' --expect 0

# Spare clusters on grids over the west column (w00 on) and the east strip (e00 on,
# without the flop), TOP_SPARE_WEST and TOP_SPARE_EAST, are the outline's.
TOP_SPARE_NO_FLOP := e*

# placement
TOP_PORT_BUFFER := BUFx2_ASAP7_75t_L
TOP_PLACE_DENSITY := 0.55
TOP_LAYERS := M2-M7
TOP_CLOCK_LAYERS := M4-M7

# clock tree
# SLVT buffers: the port budgets count from the registers' mean clock arrival, so a port
# path carries the 5% derates on the whole insertion delay, early on one side and late on
# the other, with no common path to credit. With LVT buffers the top's registers sat at
# 537 ps at SS and the packet inputs missed 904.22 ps by up to 19.3 ps; with SLVT, at
# 401 ps, the top met it with 12.5 ps to spare.
TOP_CLOCK_BUFFERS := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
TOP_CLOCK_ROOT := BUFx16f_ASAP7_75t_SL
TOP_CLOCK_WIRE_LAYER := M5
# The skew bound is the outline's, TOP_CLOCK_MAX_SKEW: 20 ps on the 3:1 outline, 30 ps on
# the derivative's.
TOP_CLOCK_MAX_SLEW := 45
TOP_CLOCK_CLUSTER := 20
# Longest wire between two cells of the tree, in um: the 106 um trunk net of release 1.1
# came to 60.9 ps at the slow corner. At 80 um a BUFx12f into three more over 24 fF of
# wire still gave 63.2 ps at SS on sign-off's extraction, so 60 um.
TOP_CLOCK_WIRE_MAX := 60
# Hold margins, each from what sign-off read against the stage's own estimate at the
# ends near the margin (scripts/hold_spread.py, *Hold recovery for release 1.2*). The
# ECO times the layout tool's extraction, which sign-off read lower by 1.1 ps at the 99th
# percentile and 4.0 ps at worst: it repairs to 5 ps. The estimates before routing read
# hold lower than sign-off, by a median of 6.2 ps on placement and 14.8 ps on the global
# route, so those stages repair to 5 ps less that, and leave the rest to the ECO.
# At 904.22 ps with SLVT trees in both levels the ECO aims at 12 ps: at 5 ps sign-off
# read hold at FF 1.1 ps short at the lanes' write-back data pins, whose views the top's
# copies shift by the lanes' latency, and flat timing read the packet inputs 7.8 ps below
# the top's own sign-off, since its mean arrival takes in the lanes' registers. At 12 ps
# sign-off read +5.9 ps and flat timing +2.3 ps, for 1,486 more hold buffers.
# The ECO's margin, TOP_HOLD_MARGIN, is the outline's: 12 ps on release 2.0's outline.
TOP_TREE_HOLD_MARGIN := -1.2
# The ECO also keeps setup 5 ps in hand at SS. Without it the repair stopped at 0.0 ps on
# the write-back tags' paths into the lanes at 904.22 ps, where sign-off's extraction can
# read a few ps either way.
TOP_ECO_SETUP_MARGIN := 5
TOP_GRT_HOLD_MARGIN := -9.8
# Every port of the top is timed from the mean arrival of its registers, about
# 450 ps down the tree, so the derates leave the west and east inputs short of
# hold by up to 50 ps. Their hold buffers come to more than the repair's
# default cap of a fifth of the cells.
TOP_HOLD_BUFFER_PCT := 60

# routing and fill
TOP_ROUTE_ITERATIONS := 64
TOP_ROUTE_SEED := 1
TOP_FILLERS := $(foreach vt,L SL R,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Every top stage times the slow and fast corners together: setup is repaired at the
# slow one and hold at both.
TOP_ENV = DESIGN_TOP=isu DESIGN_SDC=$(TOP_SDC) SIGNOFF_MODE=flow CORNERS="slow fast" \
  EXTRA_LEFS="$(TOP_LANE_LEF)" EXTRA_SLOW_LIBS="$(TOP_LANE_LIB)" EXTRA_FAST_LIBS="$(TOP_LANE_FAST_LIB)" \
  CLOCK_WIRE_LAYER=$(TOP_CLOCK_WIRE_LAYER) \
  ISU_OUTLINE=$(TOP_OUTLINE).tcl ISU_PINS=$(TOP_PINS) ISU_TAP_DISTANCE=$(TOP_TAP_DISTANCE) \
  ISU_SCAN_FIRST_PORT=$(TOP_SCAN_FIRST_PORT) ISU_SCAN_CLOCKS="$(TOP_SCAN_CLOCKS)" \
  ISU_SCAN_CHAINS="$(TOP_SCAN_CHAINS)" ISU_SCAN_MAX_LENGTH=$(TOP_SCAN_MAX_LENGTH) ISU_SCAN_NO_END="$(TOP_SCAN_NO_END)" \
  ISU_SPARE_WEST="$(TOP_SPARE_WEST)" ISU_SPARE_EAST="$(TOP_SPARE_EAST)" \
  ISU_PORT_BUFFER=$(TOP_PORT_BUFFER) ISU_PLACE_DENSITY=$(TOP_PLACE_DENSITY) ISU_LAYERS=$(TOP_LAYERS) \
  ISU_CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) ISU_CLOCK_BUFFERS="$(TOP_CLOCK_BUFFERS)" ISU_CLOCK_ROOT=$(TOP_CLOCK_ROOT) \
  ISU_CLOCK_MAX_SKEW=$(TOP_CLOCK_MAX_SKEW) \
  ISU_CLOCK_MAX_SLEW=$(TOP_CLOCK_MAX_SLEW) ISU_CLOCK_CLUSTER=$(TOP_CLOCK_CLUSTER) ISU_CLOCK_WIRE_MAX=$(TOP_CLOCK_WIRE_MAX) ISU_HOLD_MARGIN=$(TOP_HOLD_MARGIN) ISU_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ISU_TREE_HOLD_MARGIN=$(TOP_TREE_HOLD_MARGIN) ISU_GRT_HOLD_MARGIN=$(TOP_GRT_HOLD_MARGIN) ISU_HOLD_BUFFER_PCT=$(TOP_HOLD_BUFFER_PCT) \
  ISU_ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) ISU_ROUTE_SEED=$(TOP_ROUTE_SEED) ISU_FILLERS="$(TOP_FILLERS)" \
  LATE_SDC=$(TOP_LATE_SDC) $(if $(TOP_FLOW_SCAN_DELAY),ISU_FLOW_SCAN_DELAY=$(TOP_FLOW_SCAN_DELAY))

# The layout tool runs on 8 threads at the top, pinned so that runs repeat.
TOP_THREADS := 8
$(TOP_BUILD)/%.stamp: THREADS = $(TOP_THREADS)

$(shell mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/vars $(TOP_LANE))

# The stages' settings go to a file that changes only with them, so that an edit
# elsewhere in this file reruns no stage.
TOP_VARS := $(TOP_BUILD)/vars/stages.vars
$(file >$(TOP_VARS).tmp,$(TOP_ENV) $(SLOW_LIBS) $(FAST_LIBS) $(DONT_USE_CELLS) $(TOP_THREADS) \
  $(foreach name,$(SPARE_SETTINGS),$(name)=$($(name))))
$(shell cmp -s $(TOP_VARS).tmp $(TOP_VARS) || mv $(TOP_VARS).tmp $(TOP_VARS); rm -f $(TOP_VARS).tmp)
$(file >$(TOP_BUILD)/vars/outline.vars.tmp,$(TOP_ASPECT) $(TOP_FROZEN) $(TOP_BUMP_PITCH))
$(shell cmp -s $(TOP_BUILD)/vars/outline.vars.tmp $(TOP_BUILD)/vars/outline.vars || \
  mv $(TOP_BUILD)/vars/outline.vars.tmp $(TOP_BUILD)/vars/outline.vars; rm -f $(TOP_BUILD)/vars/outline.vars.tmp)
$(file >$(TOP_BUILD)/vars/vt.vars.tmp,$(TOP_SLVT_TARGET) $(TOP_VT_THRESHOLDS) $(TOP_VT_BATCH))
$(shell cmp -s $(TOP_BUILD)/vars/vt.vars.tmp $(TOP_BUILD)/vars/vt.vars || mv $(TOP_BUILD)/vars/vt.vars.tmp $(TOP_BUILD)/vars/vt.vars; \
  rm -f $(TOP_BUILD)/vars/vt.vars.tmp)

# lane views
# The top's tree is balanced to the clock latency of the lanes' port registers, which
# the port budgets count from, rather than to the latest register in a lane that the
# views give. The copies of the slow and fast views carry that latency instead, each
# measured in a session of its own corner.
TOP_LANE_INSERTION := $(TOP_LANE)/insertion.txt
# The lanes' registers are to be clocked with the top's. The lanes hold five in six of
# all registers, so flat timing's mean, which the port budgets count from, follows them,
# and a top clocked early sees its own port registers early by as much. The lanes' clock
# pins sit at the least latency that the tree reaches them with, and the tree builder
# brings the top's registers up to the lanes only to within its skew limit: with the
# latency alone, the top's registers came out 19 ps before the lanes' at SS. The views
# carry 20 ps more, which put the two within 3 ps of each other. At 30 ps the top's
# global route overflowed in the east strip.
TOP_LANE_EXTRA_LATENCY := 20
.PHONY: top-lane-views
top-lane-views:
	test -f $(LANE_BUILD)/isu_lane_typical.lib || { echo "no $(LANE_BUILD)/isu_lane_typical.lib"; exit 1; }
	cmp -s $(LANE_BUILD)/isu_lane_typical.lib $(TOP_LANE)/isu_lane_typical.lib || \
	  cp $(LANE_BUILD)/isu_lane_typical.lib $(TOP_LANE)/isu_lane_typical.lib
	python3 flow/isu/lane_abstract.py --lef $(LANE_BUILD)/isu_lane.lef --output $(TOP_LANE_LEF).new $(TOP_LANE_ABSTRACT_FLAGS)
	cmp -s $(TOP_LANE_LEF).new $(TOP_LANE_LEF) || mv $(TOP_LANE_LEF).new $(TOP_LANE_LEF)
	rm -f $(TOP_LANE_LEF).new
	test -f $(LANE_SIGNOFF)/layout/final.v || { echo "no $(LANE_SIGNOFF)/layout/final.v"; exit 1; }
	cmp -s $(LANE_SIGNOFF)/layout/final.v $(TOP_LANE_NETLIST) || cp $(LANE_SIGNOFF)/layout/final.v $(TOP_LANE_NETLIST)
	for corner in slow fast; do \
	  case $$corner in slow) rc=SS;; fast) rc=FF;; esac; budgets=$(LANE_SIGNOFF)/timing/func/$$rc/effective.sdc; \
	  reference=$$(sed -n 's/.*-reference_pin \[get_pins {\([^}]*\)}\].*/\1/p' $$budgets | sort -u); \
	  test -n "$$reference" || { echo "top-lane-views: no reference pin in $$budgets"; exit 1; }; \
	  $(LANE_ENV) BLOCK_VIEW=1 CORNERS=$$corner STAGE_IN=$(LANE_BUILD)/$(LANE_FINAL) \
	    LANE_REFERENCE="$$reference" INSERTION_OUT=$(TOP_LANE)/insertion_$$corner.txt \
	    $(call run_pnr,flow/isu/lane_insertion.tcl,$(TOP_BUILD)/logs/lane_insertion_$$corner.log); \
	  $(call check_pnr_log,$(TOP_BUILD)/logs/lane_insertion_$$corner.log) || exit 1; \
	done
	cat $(TOP_LANE)/insertion_slow.txt $(TOP_LANE)/insertion_fast.txt > $(TOP_LANE_INSERTION).new
	cmp -s $(TOP_LANE_INSERTION).new $(TOP_LANE_INSERTION) || mv $(TOP_LANE_INSERTION).new $(TOP_LANE_INSERTION)
	rm -f $(TOP_LANE_INSERTION).new
	for corner in slow fast; do \
	  python3 flow/isu/lane_views.py --lib $(LANE_BUILD)/isu_lane_$$corner.lib --insertion $(TOP_LANE_INSERTION) \
	    --corner $$corner --extra $(TOP_LANE_EXTRA_LATENCY) $(TOP_LANE_VIEW_FLAGS) \
	    --budgets $(LANE_SIGNOFF)/timing/func/$$([ $$corner = slow ] && echo SS || echo FF)/effective.sdc \
	    --output $(TOP_LANE)/isu_lane_$$corner.lib.new || exit 1; \
	  cmp -s $(TOP_LANE)/isu_lane_$$corner.lib.new $(TOP_LANE)/isu_lane_$$corner.lib || \
	    mv $(TOP_LANE)/isu_lane_$$corner.lib.new $(TOP_LANE)/isu_lane_$$corner.lib; \
	  rm -f $(TOP_LANE)/isu_lane_$$corner.lib.new; \
	done

# synthesis, with the lane's timing view standing for its RTL
$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TOP_DESIGN) $(TOP_LANE_LIB)
	rm -rf $(TOP_SYNTH) && mkdir -p $(TOP_SYNTH)
	SYNTH_TOP=isu SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_OUT=$(TOP_SYNTH) SIGNOFF_MODE=func \
	  SLOW_LIBS="$(SLOW_LIBS) $(TOP_LANE_LIB)" \
	  $(run_synthesis) > $(TOP_BUILD)/logs/1_synth.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/1_synth.log; exit 1; }
	python3 scripts/netlist_stats.py --netlist $@ --lef $(CELL_LEFS) $(MACRO_LEF) $(TOP_LANE_LEF) \
	  --json $(TOP_SYNTH)/stats.json > $(TOP_SYNTH)/stats.txt
	cat $(TOP_SYNTH)/stats.txt

# outline and pins, derived from the lane's size and pins and the top's cells
$(TOP_OUTLINE).tcl: flow/isu/floorplan.py $(TOP_LANE_LEF) $(TOP_NETLIST) $(TOP_FROZEN) $(TOP_BUILD)/vars/outline.vars
	python3 flow/isu/floorplan.py --lane-lef $(TOP_LANE_LEF) --stats $(TOP_SYNTH)/stats.json --aspect $(TOP_ASPECT) \
	  $(if $(TOP_FROZEN),--frozen $(TOP_FROZEN)) --json $(TOP_OUTLINE).json --tcl $@
$(TOP_PINS): flow/isu/pins.py $(TOP_OUTLINE).tcl $(TOP_LANE_LEF) rtl/isu_pkg.sv
	python3 flow/isu/pins.py --outline $(TOP_OUTLINE).json --lane-lef $(TOP_LANE_LEF) --package rtl/isu_pkg.sv --tcl $@

# A layout stage: name, script, input (netlist or the stage before), other inputs,
# and the files besides its database and DEF that it writes.
define top_stage
$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).stamp ;
$(TOP_BUILD)/$(1).stamp: $(2) $(3) $(4) flow/common/stage.tcl tools/pnr_hooks.tcl $(TOP_SDC) $(TOP_VARS)
	$(TOP_ENV) STAGE_IN=$(patsubst %.odb,%,$(3)) STAGE_OUT=$(TOP_BUILD)/$(1) \
	  $$(call run_pnr,$(2),$(TOP_BUILD)/logs/$(1).log)
	$$(call check_pnr_log,$(TOP_BUILD)/logs/$(1).log)
	for suffix in odb def $(5); do \
	  cmp -s $(TOP_BUILD)/$(1).$$$$suffix.new $(TOP_BUILD)/$(1).$$$$suffix || \
	    mv $(TOP_BUILD)/$(1).$$$$suffix.new $(TOP_BUILD)/$(1).$$$$suffix; \
	  rm -f $(TOP_BUILD)/$(1).$$$$suffix.new; \
	done
	touch $$@
endef

$(eval $(call top_stage,2_1_floorplan,flow/isu/floorplan.tcl,$(TOP_NETLIST),$(TOP_OUTLINE).tcl $(TOP_PINS) $(TOP_LANE_LEF)))
$(eval $(call top_stage,2_2_scan_swap,flow/isu_lane/scan_swap.tcl,$(TOP_BUILD)/2_1_floorplan.odb))
$(eval $(call top_stage,2_3_pdn,flow/isu/pdn.tcl,$(TOP_BUILD)/2_2_scan_swap.odb))
$(eval $(call top_stage,3_1_global,flow/isu/global_place.tcl,$(TOP_BUILD)/2_3_pdn.odb))
$(eval $(call top_stage,3_2_scan,flow/isu/scan_stitch.tcl,$(TOP_BUILD)/3_1_global.odb,flow/common/spares.tcl,chains v equiv.v))
$(eval $(call top_stage,3_3_resize,flow/isu/resize.tcl,$(TOP_BUILD)/3_2_scan.odb,$(TOP_LANE_FAST_LIB)))
$(eval $(call top_stage,4_1_cts,flow/isu/clock_tree.tcl,$(TOP_BUILD)/3_3_resize.odb))
$(eval $(call top_stage,4_2_repair,flow/isu/tree_repair.tcl,$(TOP_BUILD)/4_1_cts.odb))
$(eval $(call top_stage,5_1_global_route,flow/isu/global_route.tcl,$(TOP_BUILD)/4_2_repair.odb))
$(eval $(call top_stage,5_2_route,flow/isu/detail_route.tcl,$(TOP_BUILD)/5_1_global_route.odb))
$(eval $(call top_stage,5_3_fill,flow/isu/fill.tcl,$(TOP_BUILD)/5_2_route.odb,,v))

# The ECO round repairs the last timing misses on the extracted wires of the
# filled database and routes the nets it touched again.
$(eval $(call top_stage,6_1_eco,flow/isu/eco.tcl,$(TOP_BUILD)/5_3_fill.odb,,v))
# The rail stacks' M4 to M5 arrays and their M5 fill, narrowed to M5's maximum width
$(eval $(call top_stage,6_2_grid,flow/isu/grid_eco.tcl,$(TOP_BUILD)/6_1_eco.odb,,v))
# SLVT cells whose paths have slack to spare go back to LVT, in place. Repair at
# 904.22 ps left 19,142 of the top's 47,936 cells SLVT, 39.9% against the
# specification's 35%; rounds at thresholds of 150 down to 60 ps took it to 34.0%,
# with the flow's setup at SS 0.1 ps lower.
TOP_SLVT_TARGET := 34
TOP_VT_THRESHOLDS := 150 110 80 60 45
TOP_VT_BATCH := 800
ISU_SLVT_TARGET := $(TOP_SLVT_TARGET)
ISU_VT_THRESHOLDS := $(TOP_VT_THRESHOLDS)
ISU_VT_BATCH := $(TOP_VT_BATCH)
export ISU_SLVT_TARGET ISU_VT_THRESHOLDS ISU_VT_BATCH
$(eval $(call top_stage,6_3_vt,flow/isu/vt_recover.tcl,$(TOP_BUILD)/6_2_grid.odb,$(TOP_BUILD)/vars/vt.vars,v spef))
TOP_FINAL_STAGE ?= 6_3_vt

$(TOP_BUILD)/final.def: $(TOP_BUILD)/$(TOP_FINAL_STAGE).odb
	cp $(TOP_BUILD)/$(TOP_FINAL_STAGE).def $@
	cp $(TOP_BUILD)/$(TOP_FINAL_STAGE).v $(TOP_BUILD)/final.v

# GDS: the top's own cells and wires, with the lanes' GDS merged in. The register-file
# macro has no layout in the kit and stays an empty cell inside each lane.
TOP_LANE_GDS := $(LANE_BUILD)/isu_lane.gds
top_stream = klayout -zz -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) $(abspath $(TOP_LANE_LEF))" \
  -rd def_file=$(1) -rd cells="$(CELL_GDS) $(TOP_LANE_GDS)" -rd top=isu \
  -rd allow_empty=$(MACRO_NAME) -rd output=$(2).new -r flow/common/stream_gds.py \
  > $(TOP_BUILD)/logs/$(notdir $(2)).log 2>&1 || { tail -20 $(TOP_BUILD)/logs/$(notdir $(2)).log; exit 1; }
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def flow/common/stream_gds.py $(TOP_LANE_GDS)
	$(call top_stream,$(TOP_BUILD)/final.def,$@)
	mv $@.new $@

# targets
.PHONY: top-synth top-floorplan top-place top-cts top-route top-gds top-early top-timing
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/2_3_pdn.odb
top-place: $(TOP_BUILD)/3_3_resize.odb
top-cts: $(TOP_BUILD)/4_2_repair.odb
top-route: $(TOP_BUILD)/$(TOP_FINAL_STAGE).odb
top-gds: $(TOP_BUILD)/final.gds

top-early: $(TOP_BUILD)/3_3_resize.odb
	signoff run signoff/isu$(OUTLINE_SUFFIX).toml --early $(TOP_BUILD)/3_3_resize.def --out $(TOP_BUILD)/signoff_early

# Timing of a stage at both corners, one session for each mode: ideal clocks and
# estimated wires up to placement, the built tree after it, and wires extracted
# once routed.
TOP_MODES := func bist shift
top_tree_built = $(if $(filter 4_% 5_% 6_% 7_%,$(1)),1,0)
top_parasitics = $(if $(filter 5_2% 5_3% 6_% 7_%,$(1)),extracted,$(if $(filter 5_1%,$(1)),global_route,placement))
$(TOP_BUILD)/reports/%.timing: $(TOP_BUILD)/%.odb flow/isu/report_timing.tcl $(TOP_SDC)
	rm -f $@
	for mode in $(TOP_MODES); do \
	  $(TOP_ENV) SIGNOFF_MODE=$$mode STAGE_IN=$(TOP_BUILD)/$* ISU_TREE_BUILT=$(call top_tree_built,$*) \
	    ISU_PARASITICS=$(call top_parasitics,$*) \
	    $(call run_pnr,flow/isu/report_timing.tcl,$(TOP_BUILD)/logs/$*.timing.$$mode.log) || exit 1; \
	  $(call check_pnr_log,$(TOP_BUILD)/logs/$*.timing.$$mode.log) || exit 1; \
	  grep '^timing:' $(TOP_BUILD)/logs/$*.timing.$$mode.log >> $@; \
	done
	cat $@
top-timing: $(TOP_BUILD)/reports/$(TOP_FINAL_STAGE).timing

# Bumps of the core above, as sign-off's feed points on this grid
TOP_BUMPS := signoff/isu$(OUTLINE_SUFFIX)_bumps.toml
$(TOP_BUMPS): flow/isu/bumps.py $(TOP_BUILD)/2_3_pdn.odb $(TOP_BUILD)/vars/outline.vars
	python3 flow/isu/bumps.py --def $(TOP_BUILD)/2_3_pdn.def --outline $(TOP_OUTLINE).json \
	  $(if $(TOP_BUMP_PITCH),--pitch $(TOP_BUMP_PITCH)) --toml $@
top-bumps: $(TOP_BUMPS)
.PHONY: top-bumps

# Equivalence of the routed netlist with the RTL, scan held off and the scan outputs
# left out
TOP_EQUIV := $(TOP_BUILD)/equiv
TOP_EQUIV_CLOCKS := clk ring_clk
.PHONY: top-equiv
top-equiv: SLOW_LIBS += $(realpath $(TOP_LANE_LIB))
top-equiv: $(TOP_BUILD)/final.def $(TOP_NETLIST)
	rm -rf $(TOP_EQUIV) && mkdir -p $(TOP_EQUIV)/ref $(TOP_EQUIV)/net
	python3 scripts/equiv_netlist.py --netlist $(TOP_BUILD)/final.v --port scan_out --output $(TOP_EQUIV)/net/netlist.v
	cp -r $(TOP_SYNTH)/stages $(TOP_EQUIV)/stages
	$(call write_reference,isu,$(TOP_EQUIV)/ref/ref.v,scan_out,$(TOP_RTL)) > $(TOP_BUILD)/logs/equiv_ref.log 2>&1
	$(call run_equivalence,$(realpath $(TOP_BUILD))/equiv,isu,$(TOP_EQUIV_CLOCKS),scan_en=0)

# Sign-off outputs of each grade, and the grade that the flow reads: the lane's
# budgets and netlist for the top's views, and the top's for the hand-off
signoff_out = $(BUILD_DIR)/signoff/$(call signoff_name,$(1),$(2))
TOP_SIGNOFF := $(call signoff_out,isu,$(FLOW_GRADE))
LANE_SIGNOFF := $(call signoff_out,isu_lane,$(FLOW_GRADE))

# Flat timing: the top's and every lane's routed netlist with sign-off's own
# extraction of each layout, each mode at the slow and fast corners in a session
# of its own. The lane's netlist is the one its sign-off run wrote from its final
# layout, kept beside the top's copy of its views.
# The layout tool's own extraction is not used here. Sign-off's gives the top's
# clock trunk 10% more capacitance and its leaf nets 12% less, so the flow's SPEF
# put the top's registers 16.3 ps (SS) and 12.5 ps (FF) earlier than sign-off
# reads them. Each grade is timed with its own sign-off runs' extraction and the
# lane's constraints of that grade. FLAT_TOP_SIGNOFF and FLAT_LANE_SIGNOFF may name
# the folder of a partial run (--only parasitics) of the same layout.
TOP_LANE_NETLIST := $(TOP_LANE)/isu_lane.v
FLAT_GRADE ?= $(FLOW_GRADE)
FLAT_TOP_SIGNOFF ?= $(call signoff_out,isu,$(FLAT_GRADE))
FLAT_LANE_SIGNOFF ?= $(call signoff_out,isu_lane,$(FLAT_GRADE))
FLAT_TOP_NETLIST ?= $(FLAT_TOP_SIGNOFF)/layout/final.v
FLAT_LANE_NETLIST ?= $(TOP_LANE_NETLIST)
FLAT_BUILD := $(TOP_BUILD)/flat
# The two corners of a mode go side by side, about 3.4 GB each, and the modes one after another.
FLAT_GRADE_BUILD := $(FLAT_BUILD)/$(FLAT_GRADE)
# Registers on the top's port paths, the lanes' included, must be clocked within 5% of the
# functional period of the mean arrival that the port budgets count from, rounded down to
# 0.1 ps. The tree is the same in every mode, so shift is held to the same figure.
FLAT_PORT_SKEW = $(shell python3 -c 'import math; print(math.floor($(PERIOD_$(FLAT_GRADE)) * 0.5) / 10)')

# Each lane's budgets are read from its sign-off's constraints of the same mode and corner.
# Lane pins that the top's constraints leave untimed in a mode: the scan ports outside shift,
# and in shift the write-back and operand ports, whose paths the top declares false there,
# and the reset, which the test mode takes straight from the asynchronous reset port.
FLAT_LANE_TIMING ?= $(FLAT_LANE_SIGNOFF)/timing
flat_rc_slow := SS
flat_rc_fast := FF
FLAT_UNTIMED_func := scan_in* scan_out*
FLAT_UNTIMED_bist := scan_in* scan_out*
FLAT_UNTIMED_shift := wb_* opnd_* rst_n

# The kit's clock gates pass no rising edge once test_mode holds them open, which leaves
# every gated register untimed in shift. Static timing reads copies without that condition.
FLAT_LIB_DIR := $(FLAT_BUILD)/lib
mended_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(FLAT_LIB_DIR)/$(notdir $(lib)),$(lib)))
FLAT_MENDED := $(filter $(FLAT_LIB_DIR)/%,$(call mended_libs,$(SLOW_LIBS) $(FAST_LIBS)))
$(FLAT_MENDED): $(FLAT_LIB_DIR)/%: scripts/mend_clock_gate_lib.py
	mkdir -p $(@D)
	python3 scripts/mend_clock_gate_lib.py --lib $(LIB_DIR)/$* --output $@.new
	mv $@.new $@

.PHONY: flat-timing flat-timing-grade
flat-timing:
	status=0; for grade in $(GRADES); do $(MAKE) --no-print-directory flat-timing-grade FLAT_GRADE=$$grade || status=1; done; \
	exit $$status
flat-timing-grade: export CORE_PERIOD := $(PERIOD_$(FLAT_GRADE))
flat-timing-grade: $(FLAT_MENDED)
	@echo "flat-timing: grade $(FLAT_GRADE), core period $(CORE_PERIOD) ps"
	cmp -s $(TOP_BUILD)/final.def $(FLAT_TOP_SIGNOFF)/layout/final.def || { echo "flat-timing:" \
	  "$(FLAT_TOP_SIGNOFF) did not extract $(TOP_BUILD)/final.def; run the top's sign-off first" >&2; exit 1; }
	cmp -s $(FLAT_LANE_NETLIST) $(FLAT_LANE_SIGNOFF)/layout/final.v || { echo "flat-timing:" \
	  "$(FLAT_LANE_SIGNOFF) did not extract the lane of $(FLAT_LANE_NETLIST); run the lane's sign-off first" >&2; exit 1; }
	mkdir -p $(FLAT_GRADE_BUILD) && rm -f $(FLAT_GRADE_BUILD)/*.txt
	status=0; for mode in $(TOP_MODES); do jobs=; for corner in slow fast; do \
	  case $$corner in slow) libs="$(call mended_libs,$(SLOW_LIBS))"; rc=SS;; \
	    fast) libs="$(call mended_libs,$(FAST_LIBS))"; rc=FF;; esac; \
	  case $$mode in func) untimed="$(FLAT_UNTIMED_func)";; bist) untimed="$(FLAT_UNTIMED_bist)";; \
	    shift) untimed="$(FLAT_UNTIMED_shift)";; esac; \
	  SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	    FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SIGNOFF)/parasitics/$$rc.spef \
	    FLAT_LANE_SPEF=$(FLAT_LANE_SIGNOFF)/parasitics/$$rc.spef \
	    FLAT_PORT_SKEW=$(FLAT_PORT_SKEW) FLAT_LANE_SDC=$(FLAT_LANE_TIMING)/$$mode/$$rc/effective.sdc \
	    FLAT_UNTIMED="$$untimed" FLAT_OUT=$(FLAT_GRADE_BUILD)/$$mode.$$corner.txt \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_GRADE_BUILD)/$$mode.$$corner.log 2>&1 & jobs="$$jobs $$!"; \
	done; for job in $$jobs; do wait $$job || status=1; done; done; \
	for mode in $(TOP_MODES); do for corner in slow fast; do \
	  grep -E '^flat_timing: (mode|clk mean|top clk|port register skew|lane budgets|FAIL|PASS|no |unread|untimed|[A-Z_]+ is not)' \
	    $(FLAT_GRADE_BUILD)/$$mode.$$corner.log; \
	done; done; exit $$status

# Setup and hold by class of path, flat, at one grade (FLAT_GRADE): a report, not a check
CLASSES_RUNS := func:slow bist:slow shift:slow func:fast
.PHONY: timing-classes
timing-classes: export CORE_PERIOD := $(PERIOD_$(FLAT_GRADE))
timing-classes: $(FLAT_MENDED)
	mkdir -p $(FLAT_GRADE_BUILD)/classes && rm -f $(FLAT_GRADE_BUILD)/classes/*.csv
	status=0; jobs=; for run in $(CLASSES_RUNS); do mode=$${run%%:*}; corner=$${run#*:}; \
	  case $$corner in slow) libs="$(call mended_libs,$(SLOW_LIBS))"; rc=SS;; \
	    fast) libs="$(call mended_libs,$(FAST_LIBS))"; rc=FF;; esac; \
	  SIGNOFF_MODE=$$mode TIMING_LEVEL=flat TIMING_CORNER=$$rc TIMING_LIBS="$$libs" \
	    TIMING_LANE_NETLIST=$(FLAT_LANE_NETLIST) TIMING_LANE_SPEF=$(FLAT_LANE_SIGNOFF)/parasitics/$$rc.spef \
	    TIMING_TOP_NETLIST=$(FLAT_TOP_NETLIST) TIMING_TOP_SPEF=$(FLAT_TOP_SIGNOFF)/parasitics/$$rc.spef \
	    TIMING_OUT=$(FLAT_GRADE_BUILD)/classes/$$mode.$$rc.csv \
	    sta -no_init -no_splash -exit scripts/timing_classes.tcl > $(FLAT_GRADE_BUILD)/classes/$$mode.$$rc.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; for job in $$jobs; do wait $$job || status=1; done; \
	python3 scripts/timing_classes.py --paths --output $(FLAT_GRADE_BUILD)/classes/classes.rst \
	  $(FLAT_GRADE_BUILD)/classes/*.csv || status=1; \
	exit $$status

# Own checks of the routed top: channels, SLVT share, east pin order, scan chains
# of both levels and the spare cells, then at each grade the drop of both levels on
# each rail and the clock slew of both levels
TOP_CHECK_DEF := $(TOP_BUILD)/final.def

# The synchroniser first stages of the synthesised top, ahead of layout
.PHONY: top-sync-stages
top-sync-stages: $(TOP_NETLIST)
	$(call top_sync_stages,$(TOP_NETLIST))
.PHONY: top-checks top-grade-checks
top-checks: $(TOP_BUILD)/final.def
	status=0; \
	python3 scripts/check_top.py channels --def $(TOP_CHECK_DEF) --lef $(TOP_LANE_LEF) || status=1; \
	python3 scripts/check_top.py slvt --def $(TOP_CHECK_DEF) --slvt-max $(SLVT_MAX_PCT) || status=1; \
	python3 scripts/check_top.py east-pins --def $(TOP_CHECK_DEF) --lef $(TOP_LANE_LEF) --east-order $(LANE_EAST_PINS) || status=1; \
	python3 scripts/check_top_scan.py --top $(TOP_BUILD)/final.v --lane $(FLAT_LANE_NETLIST) \
	  --lane-chains $(LANE_SCAN_CHAINS) --max-length $(TOP_SCAN_MAX_LENGTH) --no-end '$(TOP_SCAN_NO_END)' \
	  --spare-prefix $(SPARE_PREFIX) || status=1; \
	$(call top_sync_stages,$(TOP_BUILD)/final.v) || status=1; \
	$(call lane_sync_stages,$(FLAT_LANE_NETLIST)) || status=1; \
	$(SPARE_CHECK) --def $(TOP_CHECK_DEF) --lef $(CELL_LEFS) $(MACRO_LEF) $(TOP_LANE_LEF) \
	  --chains $(TOP_BUILD)/3_2_scan.chains --no-flop '$(TOP_SPARE_NO_FLOP)' --outline $(TOP_OUTLINE).json \
	  --region west_column --region east_strip || status=1; \
	for grade in $(GRADES); do $(MAKE) --no-print-directory top-grade-checks FLAT_GRADE=$$grade || status=1; done; \
	exit $$status
top-grade-checks: export CORE_PERIOD := $(PERIOD_$(FLAT_GRADE))
top-grade-checks: $(FLAT_MENDED)
	@echo "top-checks: grade $(FLAT_GRADE), core period $(CORE_PERIOD) ps"
	status=0; jobs=; \
	python3 scripts/check_top.py ir --top-report $(FLAT_TOP_SIGNOFF)/report.json --lane-report $(FLAT_LANE_SIGNOFF)/report.json || status=1; \
	mkdir -p $(FLAT_GRADE_BUILD); \
	for mode in $(TOP_MODES); do for corner in slow fast; do \
	  case $$corner in slow) libs="$(call mended_libs,$(SLOW_LIBS))"; rc=SS;; \
	    fast) libs="$(call mended_libs,$(FAST_LIBS))"; rc=FF;; esac; \
	  SIGNOFF_MODE=$$mode SLEW_CORNER=$$corner SLEW_LIBS="$$libs" SLEW_NETLIST=$(FLAT_TOP_NETLIST) \
	    SLEW_SPEF=$(FLAT_TOP_SIGNOFF)/parasitics/$$rc.spef SLEW_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	    SLEW_LANE_SPEF=$(FLAT_LANE_SIGNOFF)/parasitics/$$rc.spef SLEW_OUT=$(FLAT_GRADE_BUILD)/clock_slew.$$mode.$$corner.txt \
	    sta -no_init -no_splash -exit scripts/clock_slew.tcl > $(FLAT_GRADE_BUILD)/clock_slew.$$mode.$$corner.log 2>&1 & jobs="$$jobs $$!"; \
	done; done; for job in $$jobs; do wait $$job || status=1; done; \
	for mode in $(TOP_MODES); do for corner in slow fast; do \
	  grep '^clock_slew:' $(FLAT_GRADE_BUILD)/clock_slew.$$mode.$$corner.log | tail -2; \
	done; done; exit $$status

# Picture of the routed top for the documents, each lane drawn from the lane's own routed DEF
TOP_PICTURE_WIDTH := 360
doc/isu$(OUTLINE_SUFFIX)_layout.png: $(TOP_BUILD)/final.def $(LANE_BUILD)/$(LANE_FINAL).odb flow/common/picture_layout.py
	klayout -zz -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) $(TOP_LANE_LEF)" -rd def_file=$(TOP_BUILD)/final.def \
	  -rd blocks=isu_lane=$(LANE_BUILD)/$(LANE_FINAL).def -rd macros=$(MACRO_NAME) \
	  -rd hidden="$(TAP_CELL) $(TOP_FILLERS) $(LANE_FILL_CELLS)" -rd width=$(TOP_PICTURE_WIDTH) -rd output=$@ \
	  -r flow/common/picture_layout.py > $(TOP_BUILD)/logs/picture.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/picture.log; exit 1; }
top-picture: doc/isu$(OUTLINE_SUFFIX)_layout.png
.PHONY: top-picture
