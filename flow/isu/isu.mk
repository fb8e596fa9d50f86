# Top level: synthesis with the lanes as hardened blocks, floorplan, power grid and placement

TOP_BUILD := $(BUILD_DIR)/isu
TOP_DESIGN := designs/isu.json
TOP_SDC := sdc/isu.sdc
# The lane is a hardened block at the top, so its own module is left out of the top's synthesis.
TOP_RTL := $(filter-out rtl/isu_lane.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))'))

# lane views from the lane flow
TOP_LANE_LEF := $(LANE_BUILD)/isu_lane.lef
TOP_LANE_LIB := $(LANE_BUILD)/isu_lane_slow.lib

# synthesis
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_NETLIST := $(TOP_SYNTH)/isu.v

# floorplan
TOP_OUTLINE := $(TOP_BUILD)/outline
TOP_PINS := $(TOP_BUILD)/pins.tcl
TOP_TAP_DISTANCE := 25

# placement
TOP_PORT_BUFFER := BUFx2_ASAP7_75t_L
TOP_PLACE_DENSITY := 0.55
TOP_LAYERS := M2-M7
TOP_CLOCK_LAYERS := M4-M7

TOP_ENV = DESIGN_TOP=isu DESIGN_SDC=$(TOP_SDC) SIGNOFF_MODE=flow \
  EXTRA_LEFS="$(TOP_LANE_LEF)" EXTRA_LIBS="$(wildcard $(TOP_LANE_LIB))" \
  ISU_OUTLINE=$(TOP_OUTLINE).tcl ISU_PINS=$(TOP_PINS) ISU_TAP_DISTANCE=$(TOP_TAP_DISTANCE) \
  ISU_PORT_BUFFER=$(TOP_PORT_BUFFER) ISU_PLACE_DENSITY=$(TOP_PLACE_DENSITY) ISU_LAYERS=$(TOP_LAYERS) ISU_CLOCK_LAYERS=$(TOP_CLOCK_LAYERS)

$(shell mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports)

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
$(TOP_OUTLINE).tcl: flow/isu/floorplan.py $(TOP_LANE_LEF) $(TOP_NETLIST)
	python3 flow/isu/floorplan.py --lane-lef $(TOP_LANE_LEF) --stats $(TOP_SYNTH)/stats.json \
	  --json $(TOP_OUTLINE).json --tcl $@
$(TOP_PINS): flow/isu/pins.py $(TOP_OUTLINE).tcl $(TOP_LANE_LEF)
	python3 flow/isu/pins.py --outline $(TOP_OUTLINE).json --lane-lef $(TOP_LANE_LEF) --tcl $@

# A layout stage: name, script, input (netlist or the stage before) and other inputs.
define top_stage
$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).stamp ;
$(TOP_BUILD)/$(1).stamp: $(2) $(3) $(4) flow/common/stage.tcl $(TOP_SDC) flow/isu/isu.mk
	$(TOP_ENV) STAGE_IN=$(patsubst %.odb,%,$(3)) STAGE_OUT=$(TOP_BUILD)/$(1) \
	  $$(call run_pnr,$(2),$(TOP_BUILD)/logs/$(1).log)
	$$(call check_pnr_log,$(TOP_BUILD)/logs/$(1).log)
	for suffix in odb def; do \
	  cmp -s $(TOP_BUILD)/$(1).$$$$suffix.new $(TOP_BUILD)/$(1).$$$$suffix || \
	    mv $(TOP_BUILD)/$(1).$$$$suffix.new $(TOP_BUILD)/$(1).$$$$suffix; \
	  rm -f $(TOP_BUILD)/$(1).$$$$suffix.new; \
	done
	touch $$@
endef

$(eval $(call top_stage,2_1_floorplan,flow/isu/floorplan.tcl,$(TOP_NETLIST),$(TOP_OUTLINE).tcl $(TOP_PINS) $(TOP_LANE_LEF)))
$(eval $(call top_stage,2_2_pdn,flow/isu/pdn.tcl,$(TOP_BUILD)/2_1_floorplan.odb))
$(eval $(call top_stage,3_1_global,flow/isu/global_place.tcl,$(TOP_BUILD)/2_2_pdn.odb))
$(eval $(call top_stage,3_2_resize,flow/isu/resize.tcl,$(TOP_BUILD)/3_1_global.odb))

# targets
.PHONY: top-synth top-floorplan top-place top-early
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/2_2_pdn.odb
top-place: $(TOP_BUILD)/3_2_resize.odb

top-early: $(TOP_BUILD)/3_1_global.odb
	signoff run signoff/isu.toml --early $(TOP_BUILD)/3_1_global.def --out $(TOP_BUILD)/signoff_early

# Bumps of the core above, as sign-off's feed points on this grid
signoff/isu_bumps.toml: flow/isu/bumps.py $(TOP_BUILD)/2_2_pdn.odb
	python3 flow/isu/bumps.py --def $(TOP_BUILD)/2_2_pdn.def --toml $@
