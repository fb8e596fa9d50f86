# Lane partition: synthesis, floorplan, scan and placement

LANE_BUILD := $(BUILD_DIR)/isu_lane
LANE_DESIGN := designs/isu_lane.json
LANE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LANE_DESIGN)"))["files"]))')
LANE_SDC := sdc/isu_lane.sdc

# synthesis
LANE_SYNTH := $(LANE_BUILD)/synth
LANE_NETLIST := $(LANE_SYNTH)/isu_lane.v

# floorplan
# The core holds its synthesised cells grown by a third, and the macros, at 52%.
LANE_UTILISATION := 0.52
LANE_GROWTH := 1.33
LANE_ASPECT := 2.5
LANE_MARGIN_X := 1.08
LANE_MARGIN_Y := 0.54
LANE_MACROS := 8
LANE_MACRO_PATTERN := g_macro\W+(\d+)
# The macro columns span 4% to 55% of the core's width. Spread further east, they crowd the
# horizontal tracks beside the eastmost columns at global route.
LANE_MACRO_WEST := 0.04
LANE_MACRO_EAST := 0.55
LANE_MACRO_HALO := 2.0 2.0
LANE_TAP_DISTANCE := 25
LANE_TAP_REACH := 30
LANE_EAST_PINS := flow/isu_lane/east_pins.txt
LANE_PIN_FILL := 0.9

# power grid: width, spacing, pitch and offset of each strap pair
LANE_M5_STRAP := 0.12 0.072 5.4 0.3
LANE_M6_STRAP := 0.288 0.096 5.4 0.513

# scan
# The lane has no synchroniser, so no chain end is barred.
LANE_SCAN_MAX_LENGTH := 400
LANE_SCAN_NO_END :=

# placement
LANE_PLACE_DENSITY := 0.62
LANE_LAYERS := M2-M6
LANE_CLOCK_LAYERS := M4-M6

export LANE_UTILISATION LANE_GROWTH LANE_ASPECT LANE_MARGIN_X LANE_MARGIN_Y LANE_MACROS \
  LANE_MACRO_PATTERN LANE_MACRO_WEST LANE_MACRO_EAST LANE_MACRO_HALO LANE_TAP_DISTANCE \
  LANE_TAP_REACH LANE_EAST_PINS LANE_PIN_FILL LANE_M5_STRAP LANE_M6_STRAP LANE_SCAN_MAX_LENGTH \
  LANE_SCAN_NO_END LANE_PLACE_DENSITY LANE_LAYERS LANE_CLOCK_LAYERS

# The layout runs time the mode "flow" of the constraints: func with the test pins free.
LANE_ENV := DESIGN_TOP=isu_lane DESIGN_SDC=$(LANE_SDC) SIGNOFF_MODE=flow

# Each stage's settings go to a file that changes only with them, so a stage reruns when
# its own settings, scripts or input database change, and not otherwise.
LANE_STAGES := 2_1_floorplan 2_2_scan_swap 2_3_pdn 3_1_global 3_2_scan 3_3_resize 3_4_detail
LANE_VARS_2_1_floorplan := LANE_UTILISATION LANE_GROWTH LANE_ASPECT LANE_MARGIN_X LANE_MARGIN_Y \
  LANE_MACROS LANE_MACRO_PATTERN LANE_MACRO_WEST LANE_MACRO_EAST LANE_MACRO_HALO \
  LANE_TAP_DISTANCE LANE_TAP_REACH LANE_PIN_FILL LANE_M6_STRAP
LANE_VARS_2_2_scan_swap :=
LANE_VARS_2_3_pdn := LANE_M5_STRAP LANE_M6_STRAP LANE_MACRO_HALO
LANE_VARS_3_1_global := LANE_PLACE_DENSITY LANE_LAYERS LANE_CLOCK_LAYERS
LANE_VARS_3_2_scan := LANE_SCAN_MAX_LENGTH LANE_SCAN_NO_END
LANE_VARS_3_3_resize := LANE_PLACE_DENSITY LANE_LAYERS LANE_CLOCK_LAYERS
LANE_VARS_3_4_detail :=
define newline


endef
$(shell mkdir -p $(LANE_BUILD)/vars $(LANE_BUILD)/logs $(LANE_BUILD)/reports)
$(foreach stage,$(LANE_STAGES),\
  $(file >$(LANE_BUILD)/vars/$(stage).tmp,$(foreach name,$(LANE_VARS_$(stage)) SLOW_LIBS DONT_USE_CELLS,$(name)=$($(name))$(newline)))\
  $(shell cmp -s $(LANE_BUILD)/vars/$(stage).tmp $(LANE_BUILD)/vars/$(stage).vars || \
    mv $(LANE_BUILD)/vars/$(stage).tmp $(LANE_BUILD)/vars/$(stage).vars; rm -f $(LANE_BUILD)/vars/$(stage).tmp))

# synthesis
$(LANE_NETLIST): $(LANE_RTL) $(LANE_SDC) tools/synth.tcl $(LANE_DESIGN)
	rm -rf $(LANE_SYNTH) && mkdir -p $(LANE_SYNTH)
	SYNTH_TOP=isu_lane SYNTH_RTL="$(LANE_RTL)" SYNTH_SDC=$(LANE_SDC) SYNTH_OUT=$(LANE_SYNTH) SIGNOFF_MODE=func \
	  $(run_synthesis) > $(LANE_BUILD)/logs/1_synth.log 2>&1 || { tail -30 $(LANE_BUILD)/logs/1_synth.log; exit 1; }
	python3 scripts/netlist_stats.py --netlist $@ --lef $(CELL_LEFS) $(MACRO_LEF) > $(LANE_SYNTH)/stats.txt
	cat $(LANE_SYNTH)/stats.txt

# A layout stage: name, script, input (netlist or the stage before), other inputs,
# and the files besides its database and DEF that it writes.
define lane_stage
$(LANE_BUILD)/$(1).odb: $(LANE_BUILD)/$(1).stamp ;
$(LANE_BUILD)/$(1).stamp: $(2) $(3) $(4) flow/common/stage.tcl $(LANE_SDC) $(LANE_BUILD)/vars/$(1).vars
	$(LANE_ENV) STAGE_IN=$(patsubst %.odb,%,$(3)) STAGE_OUT=$(LANE_BUILD)/$(1) $$(call run_pnr,$(2),$(LANE_BUILD)/logs/$(1).log)
	$$(call check_pnr_log,$(LANE_BUILD)/logs/$(1).log)
	for suffix in odb def $(5); do \
	  cmp -s $(LANE_BUILD)/$(1).$$$$suffix.new $(LANE_BUILD)/$(1).$$$$suffix || \
	    mv $(LANE_BUILD)/$(1).$$$$suffix.new $(LANE_BUILD)/$(1).$$$$suffix; \
	  rm -f $(LANE_BUILD)/$(1).$$$$suffix.new; \
	done
	touch $$@
endef

$(eval $(call lane_stage,2_1_floorplan,flow/isu_lane/floorplan.tcl,$(LANE_NETLIST),flow/isu_lane/pins.tcl $(LANE_EAST_PINS)))
$(eval $(call lane_stage,2_2_scan_swap,flow/isu_lane/scan_swap.tcl,$(LANE_BUILD)/2_1_floorplan.odb))
$(eval $(call lane_stage,2_3_pdn,flow/isu_lane/pdn.tcl,$(LANE_BUILD)/2_2_scan_swap.odb))
$(eval $(call lane_stage,3_1_global,flow/isu_lane/global_place.tcl,$(LANE_BUILD)/2_3_pdn.odb))
$(eval $(call lane_stage,3_2_scan,flow/isu_lane/scan_stitch.tcl,$(LANE_BUILD)/3_1_global.odb,,chains v equiv.v))
$(eval $(call lane_stage,3_3_resize,flow/isu_lane/resize.tcl,$(LANE_BUILD)/3_2_scan.odb))
$(eval $(call lane_stage,3_4_detail,flow/isu_lane/detail_place.tcl,$(LANE_BUILD)/3_3_resize.odb))

$(LANE_EAST_PINS): flow/isu_lane/east_pins.py rtl/isu_pkg.sv
	python3 flow/isu_lane/east_pins.py --package rtl/isu_pkg.sv --output $@

# Checks of a placed stage: unconstrained endpoints, illegal macros and unconnected supplies.
# Cells are legal, and on the rails, from detailed placement on.
$(LANE_BUILD)/reports/%.checks: $(LANE_BUILD)/%.odb flow/common/check_stage.tcl
	$(LANE_ENV) CHECK_LEGAL=$(if $(filter 3_4_%,$*),1,0) STAGE_IN=$(LANE_BUILD)/$* $(call run_pnr,flow/common/check_stage.tcl,$(LANE_BUILD)/logs/$*.checks.log)
	$(call check_pnr_log,$(LANE_BUILD)/logs/$*.checks.log)
	cp $(LANE_BUILD)/logs/$*.checks.log $@

# congestion of the placed lane by a global route
$(LANE_BUILD)/reports/%.congestion: $(LANE_BUILD)/%.odb flow/isu_lane/route_probe.tcl
	rm -f $@ $@.regions
	$(LANE_ENV) STAGE_IN=$(LANE_BUILD)/$* REPORT=$@ $(call run_pnr,flow/isu_lane/route_probe.tcl,$(LANE_BUILD)/logs/$*.congestion.log)
	cat $@

# timing at the slow corner, one session for each mode
LANE_MODES := flow func bist shift
$(LANE_BUILD)/reports/%.timing: $(LANE_BUILD)/%.odb flow/common/report_timing.tcl
	rm -f $@
	for mode in $(LANE_MODES); do \
	  $(LANE_ENV) SIGNOFF_MODE=$$mode STAGE_IN=$(LANE_BUILD)/$* \
	    $(call run_pnr,flow/common/report_timing.tcl,$(LANE_BUILD)/logs/$*.timing.$$mode.log); \
	  $(call check_pnr_log,$(LANE_BUILD)/logs/$*.timing.$$mode.log) || exit 1; \
	  grep '^timing:' $(LANE_BUILD)/logs/$*.timing.$$mode.log >> $@; \
	done
	cat $@

# Views for the top, one session for each corner, since a session with several gives every
# view the slow clock-to-output. They follow the placed lane until it is routed.
LANE_VIEW_STAGE := 3_4_detail
$(LANE_BUILD)/isu_lane_slow.lib $(LANE_BUILD)/isu_lane.lef &: $(LANE_BUILD)/$(LANE_VIEW_STAGE).odb flow/isu_lane/views.tcl $(LANE_SDC)
	$(LANE_ENV) BLOCK_VIEW=1 VIEW_CORNER=slow VIEW_LIB=$(LANE_BUILD)/isu_lane_slow.lib VIEW_LEF=$(LANE_BUILD)/isu_lane.lef \
	  STAGE_IN=$(LANE_BUILD)/$(LANE_VIEW_STAGE) $(call run_pnr,flow/isu_lane/views.tcl,$(LANE_BUILD)/logs/views_slow.log)
	$(call check_pnr_log,$(LANE_BUILD)/logs/views_slow.log)
	mv $(LANE_BUILD)/isu_lane_slow.lib.new $(LANE_BUILD)/isu_lane_slow.lib
	mv $(LANE_BUILD)/isu_lane.lef.new $(LANE_BUILD)/isu_lane.lef

$(LANE_BUILD)/isu_lane_fast.lib: $(LANE_BUILD)/$(LANE_VIEW_STAGE).odb flow/isu_lane/views.tcl $(LANE_SDC)
	$(LANE_ENV) BLOCK_VIEW=1 VIEW_CORNER=fast VIEW_LIB=$@ SLOW_LIBS="$(FAST_LIBS)" \
	  STAGE_IN=$(LANE_BUILD)/$(LANE_VIEW_STAGE) $(call run_pnr,flow/isu_lane/views.tcl,$(LANE_BUILD)/logs/views_fast.log)
	$(call check_pnr_log,$(LANE_BUILD)/logs/views_fast.log)
	mv $@.new $@

# equivalence of the stitched netlist with the RTL, scan held off
LANE_EQUIV := $(LANE_BUILD)/equiv
$(LANE_EQUIV)/pass: $(LANE_BUILD)/3_2_scan.odb $(LANE_NETLIST) tools/equiv_job.py
	rm -rf $(LANE_EQUIV) && mkdir -p $(LANE_EQUIV)/ref $(LANE_EQUIV)/net
	cp $(LANE_BUILD)/3_2_scan.equiv.v $(LANE_EQUIV)/net/netlist.v
	cp -r $(LANE_SYNTH)/stages $(LANE_EQUIV)/stages
	$(call write_reference,isu_lane,$(LANE_EQUIV)/ref/ref.v,scan_out,$(LANE_RTL)) > $(LANE_BUILD)/logs/equiv_ref.log 2>&1
	$(call run_equivalence,$(realpath $(LANE_BUILD))/equiv,isu_lane,clk,scan_en=0)
	touch $@

# targets
.PHONY: lane-synth lane-floorplan lane-place lane-check lane-early lane-equiv lane-congestion lane-views ci-lane lane-fwd3
lane-synth: $(LANE_NETLIST)
lane-floorplan: $(LANE_BUILD)/2_3_pdn.odb
lane-place: $(LANE_BUILD)/3_4_detail.odb $(LANE_BUILD)/reports/3_4_detail.timing
lane-equiv: $(LANE_EQUIV)/pass
lane-congestion: $(LANE_BUILD)/reports/3_4_detail.congestion
lane-views: $(LANE_BUILD)/isu_lane_slow.lib $(LANE_BUILD)/isu_lane_fast.lib $(LANE_BUILD)/isu_lane.lef

lane-check: $(LANE_BUILD)/3_4_detail.odb
	python3 scripts/check_floorplan.py --def $(LANE_BUILD)/3_4_detail.def \
	  --chains $(LANE_BUILD)/3_2_scan.chains --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) \
	  --east-pins $(LANE_EAST_PINS) --settings flow/isu_lane/isu_lane.mk --macro $(MACRO_NAME) \
	  --slvt-max $(SLVT_MAX_PCT)

lane-early: $(LANE_BUILD)/3_4_detail.odb
	signoff run signoff/isu_lane.toml --early $(LANE_BUILD)/3_4_detail.def

ci-lane: $(LANE_BUILD)/reports/3_2_scan.checks $(LANE_EQUIV)/pass lane-check

# The forwarding depth of 3, synthesised from a build copy of the package for its cell count.
LANE_FWD3 := $(LANE_BUILD)/fwd3
lane-fwd3: $(LANE_RTL) $(LANE_SDC) tools/synth.tcl
	rm -rf $(LANE_FWD3) && mkdir -p $(LANE_FWD3)/rtl
	sed 's/localparam int FWD_DEPTH = [0-9]*;/localparam int FWD_DEPTH = 3;/' rtl/isu_pkg.sv > $(LANE_FWD3)/rtl/isu_pkg.sv
	grep -q 'FWD_DEPTH = 3;' $(LANE_FWD3)/rtl/isu_pkg.sv
	SYNTH_TOP=isu_lane SYNTH_RTL="$(patsubst rtl/isu_pkg.sv,$(LANE_FWD3)/rtl/isu_pkg.sv,$(LANE_RTL))" \
	  SYNTH_SDC=$(LANE_SDC) SYNTH_OUT=$(LANE_FWD3)/synth SIGNOFF_MODE=func \
	  $(run_synthesis) > $(LANE_FWD3)/synth.log 2>&1 || { tail -30 $(LANE_FWD3)/synth.log; exit 1; }
	python3 scripts/netlist_stats.py --netlist $(LANE_FWD3)/synth/isu_lane.v --lef $(CELL_LEFS) $(MACRO_LEF) \
	  | tee $(LANE_FWD3)/stats.txt
