# Lane partition: synthesis, floorplan, scan and placement

LANE_BUILD := $(BUILD_DIR)/isu_lane$(OUTLINE_SUFFIX)
LANE_DESIGN := designs/isu_lane.json
LANE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LANE_DESIGN)"))["files"]))')
LANE_SDC := sdc/isu_lane.sdc

# synthesis
LANE_SYNTH := $(LANE_BUILD)/synth
LANE_NETLIST := $(LANE_SYNTH)/isu_lane.v

# floorplan
# The core holds its synthesised cells grown by 36%, and the macros, at 52%. The routed
# lane grew its cells, taps included, by 35.7% (scan, port buffers, about 1,700 hold
# buffers on the port registers and macro inputs, the clock tree and repair) once its
# input budgets took the top's earliest arrivals; before that it took about 2,000 hold
# buffers and grew by 40%.
LANE_UTILISATION := 0.52
LANE_GROWTH := 1.40
# The outline (LANE_DIE) and the macros' span (LANE_MACRO_WEST, LANE_MACRO_EAST) are the
# outline's, in its design configuration.
LANE_ASPECT := 2.5
LANE_MARGIN_X := 1.08
LANE_MARGIN_Y := 0.54
LANE_MACROS := 8
LANE_MACRO_PATTERN := g_macro\W+(\d+)
LANE_MACRO_HALO := 2.0 2.0
LANE_TAP_DISTANCE := 25
LANE_TAP_REACH := 30
LANE_EAST_PINS := flow/isu_lane/east_pins.txt
LANE_PIN_FILL := 0.9

# Power grid: width, spacing, pitch and offset of each strap pair. The M5 pairs stand at
# half the M6 pitch, so that every macro's M4 supply bars meet three or four of them and the
# M1 rails run at most 1.35 um to a strap: at 5.4 um the lane dropped 1.46% against its 0.7%,
# and at 2.7 um 0.69%, most of it at the macros. The M5 straps are the third width of the
# layer's width table (0.216 um) for margin, and take 19% of its tracks.
LANE_M5_STRAP := 0.216 0.072 2.7 0.3
LANE_M6_STRAP := 0.288 0.096 5.4 0.513

# scan
# The lane has no synchroniser, so no chain end is barred.
LANE_SCAN_MAX_LENGTH := 400
LANE_SCAN_NO_END :=

# Spare clusters: LANE_SPARE_GRID, the outline's

# placement
LANE_PLACE_DENSITY := 0.62
LANE_LAYERS := M2-M6
LANE_CLOCK_LAYERS := M4-M6

# clock tree
# Clock wires are estimated on M5, which has under half the resistance per micron of the
# platform's default clock estimate. The skew bound keeps port registers near the mean
# arrival, and the slew aim leaves room under the 60 ps that the clock slew check allows
# at every clock pin at SS.
LANE_CLOCK_WIRE_LAYER := M5
LANE_CTS_MAX_SKEW := 40
LANE_CTS_MAX_SLEW := 50
LANE_CTS_CLUSTER_SIZE := 20
# Longest wire between two cells of the tree, in um. Unbounded, the root's and the
# halves' nets reached 60 to 62 ps at the slow corner on sign-off's extraction.
LANE_CLOCK_WIRE_MAX := 50
# SLVT buffers. The top's registers are clocked with the lanes' registers, so the lane's
# insertion delay counts at both levels, and every port path carries the 5% derates on all
# of it. The lane's tree came to 150 to 171 ps rather than 179 to 190 ps at placement, and
# sign-off's setup at 904.22 ps rose from +7.6 to +25.2 ps.
LANE_CLOCK_BUFFERS := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
LANE_CLOCK_ROOT := BUFx16f_ASAP7_75t_SL
# Each macro's own clock buffer drives its two clock pins, 50 fF with their wire: a
# BUFx4 took 70 ps at the fast corner there and gave 79 ps of slew, and the macros'
# clock pins came 29 ps after the registers' at FF (release 1.1).
LANE_MACRO_CLOCK_BUFFER := BUFx12f_ASAP7_75t_SL
# The nets that feed the macros' buffers take five or six of them, 2.3 fF each, after the
# tree is sized: as BUFx12f their drivers gave 61 to 69 ps at those buffers' inputs at SS.
LANE_MACRO_FEED_BUFFER := BUFx24_ASAP7_75t_SL
LANE_MACRO_CLOCK_OFFSET := 3.0
# Levels above the nearest register leaf's feed that each macro's buffer takes its clock
# from. With the BUFx12f, one level up clocked the macros ahead of the registers, and the
# lane took 1,176 hold buffers against 1,060 from the feed itself.
LANE_MACRO_CLOCK_LEVELS_UP := 0

# Repair, at the slow and fast corners together. The last repair is the ECO on the
# layout tool's extraction, which sign-off read lower at the ends near the margin by
# 2.5 ps at the 99th percentile and 2.9 ps at worst in the lane, 1.1 and 4.0 ps at the
# top (scripts/hold_spread.py, *Hold recovery for release 1.2*): so 5 ps. The global
# route's estimate is about even with sign-off in the median (0.3 ps), so the stages
# before routing aim at 5 ps too; it read up to 11.1 ps high at the macros' inputs,
# which the ECO then mends.
LANE_REPAIR_CORNERS := slow fast
LANE_SETUP_MARGIN := 20
LANE_HOLD_MARGIN := 5
# The ECO's hold repair keeps less setup in hand. At 904.22 ps it left 43 hold misses at the
# write-back tag registers, down to -8.6 ps, rather than spend the 20 ps above, and inserted
# all 32 buffers needed at 0 (scratch run on the filled lane); sign-off then read setup at
# +20.9 ps.
LANE_ECO_SETUP_MARGIN := 5
# Whether the ECO reads the SDC after its extraction (LANE_ECO_LATE_SDC) is the outline's.

# routing and fill
LANE_ROUTE_ITERATIONS := 64
LANE_ROUTE_SEED := 1
LANE_FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL \
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R

export LANE_UTILISATION LANE_GROWTH LANE_DIE LANE_ASPECT LANE_MARGIN_X LANE_MARGIN_Y LANE_MACROS \
  LANE_MACRO_PATTERN LANE_MACRO_WEST LANE_MACRO_EAST LANE_MACRO_HALO LANE_TAP_DISTANCE \
  LANE_TAP_REACH LANE_EAST_PINS LANE_PIN_FILL LANE_M5_STRAP LANE_M6_STRAP LANE_SCAN_MAX_LENGTH \
  LANE_SCAN_NO_END LANE_SPARE_GRID LANE_PLACE_DENSITY LANE_LAYERS LANE_CLOCK_LAYERS LANE_CTS_MAX_SKEW \
  LANE_CTS_MAX_SLEW LANE_CTS_CLUSTER_SIZE LANE_CLOCK_WIRE_MAX LANE_CLOCK_BUFFERS LANE_CLOCK_ROOT LANE_MACRO_CLOCK_BUFFER LANE_MACRO_FEED_BUFFER LANE_MACRO_CLOCK_OFFSET LANE_MACRO_CLOCK_LEVELS_UP LANE_SETUP_MARGIN LANE_ECO_SETUP_MARGIN LANE_ECO_LATE_SDC LANE_HOLD_MARGIN LANE_ROUTE_ITERATIONS \
  LANE_ROUTE_SEED LANE_FILL_CELLS

# Layout runs take 8 threads, synthesis the machine's default, so that both repeat exactly.
$(LANE_BUILD)/% lane-checks: THREADS := 8
$(LANE_NETLIST): THREADS := $(THREADS)

# The layout runs time the mode "flow" of the constraints: func with the test pins free.
LANE_ENV := DESIGN_TOP=isu_lane DESIGN_SDC=$(LANE_SDC) SIGNOFF_MODE=flow CLOCK_WIRE_LAYER=$(LANE_CLOCK_WIRE_LAYER) \
  LANE_OUTLINE=$(OUTLINE)

# Each stage's settings go to a file that changes only with them, so a stage reruns when
# its own settings, scripts or input database change, and not otherwise.
LANE_STAGES := 2_1_floorplan 2_2_scan_swap 2_3_pdn 3_1_global 3_2_scan 3_3_resize 3_4_detail \
  4_1_cts 4_2_hold 5_1_grt 5_2_route 6_1_fill 6_2_eco
LANE_VARS_2_1_floorplan := LANE_UTILISATION LANE_GROWTH LANE_DIE LANE_ASPECT LANE_MARGIN_X LANE_MARGIN_Y \
  LANE_MACROS LANE_MACRO_PATTERN LANE_MACRO_WEST LANE_MACRO_EAST LANE_MACRO_HALO \
  LANE_TAP_DISTANCE LANE_TAP_REACH LANE_PIN_FILL LANE_M6_STRAP
LANE_VARS_2_2_scan_swap :=
LANE_VARS_2_3_pdn := LANE_M5_STRAP LANE_M6_STRAP LANE_MACRO_HALO
LANE_VARS_3_1_global := LANE_PLACE_DENSITY LANE_LAYERS LANE_CLOCK_LAYERS
LANE_VARS_3_2_scan := LANE_SCAN_MAX_LENGTH LANE_SCAN_NO_END LANE_SPARE_GRID $(SPARE_SETTINGS)
LANE_VARS_3_3_resize := LANE_PLACE_DENSITY LANE_LAYERS LANE_CLOCK_LAYERS
LANE_VARS_3_4_detail :=
LANE_VARS_4_1_cts := LANE_LAYERS LANE_CLOCK_LAYERS LANE_CLOCK_WIRE_LAYER LANE_CTS_MAX_SKEW LANE_CTS_MAX_SLEW \
  LANE_CTS_CLUSTER_SIZE LANE_CLOCK_WIRE_MAX LANE_CLOCK_BUFFERS LANE_CLOCK_ROOT LANE_MACRO_CLOCK_BUFFER LANE_MACRO_FEED_BUFFER LANE_MACRO_CLOCK_OFFSET LANE_MACRO_CLOCK_LEVELS_UP LANE_SETUP_MARGIN LANE_REPAIR_CORNERS
LANE_VARS_4_2_hold := LANE_CLOCK_WIRE_LAYER LANE_SETUP_MARGIN LANE_HOLD_MARGIN LANE_REPAIR_CORNERS
LANE_VARS_5_1_grt := LANE_LAYERS LANE_CLOCK_LAYERS LANE_CLOCK_WIRE_LAYER LANE_SETUP_MARGIN LANE_HOLD_MARGIN \
  LANE_REPAIR_CORNERS
LANE_VARS_5_2_route := LANE_LAYERS LANE_ROUTE_ITERATIONS LANE_ROUTE_SEED
LANE_VARS_6_1_fill := LANE_FILL_CELLS
LANE_VARS_6_2_eco := LANE_LAYERS LANE_CLOCK_LAYERS LANE_ECO_SETUP_MARGIN LANE_ECO_LATE_SDC LANE_HOLD_MARGIN LANE_REPAIR_CORNERS \
  LANE_ROUTE_ITERATIONS LANE_ROUTE_SEED LANE_FILL_CELLS

# Stages behind the tree load both corners, so that repairs see setup and hold at once.
LANE_CORNERS_4_1_cts := $(LANE_REPAIR_CORNERS)
LANE_CORNERS_4_2_hold := $(LANE_REPAIR_CORNERS)
LANE_CORNERS_5_1_grt := $(LANE_REPAIR_CORNERS)
LANE_CORNERS_6_2_eco := $(LANE_REPAIR_CORNERS)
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
$(LANE_BUILD)/$(1).stamp: $(2) $(3) $(4) flow/common/stage.tcl tools/pnr_hooks.tcl $(LANE_SDC) $(LANE_BUILD)/vars/$(1).vars
	$(LANE_ENV) $(if $(LANE_CORNERS_$(1)),CORNERS="$(LANE_CORNERS_$(1))") \
	  STAGE_IN=$(patsubst %.odb,%,$(3)) STAGE_OUT=$(LANE_BUILD)/$(1) $$(call run_pnr,$(2),$(LANE_BUILD)/logs/$(1).log)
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
$(eval $(call lane_stage,3_2_scan,flow/isu_lane/scan_stitch.tcl,$(LANE_BUILD)/3_1_global.odb,flow/common/spares.tcl,chains v equiv.v))
$(eval $(call lane_stage,3_3_resize,flow/isu_lane/resize.tcl,$(LANE_BUILD)/3_2_scan.odb))
$(eval $(call lane_stage,3_4_detail,flow/isu_lane/detail_place.tcl,$(LANE_BUILD)/3_3_resize.odb))
$(eval $(call lane_stage,4_1_cts,flow/isu_lane/cts.tcl,$(LANE_BUILD)/3_4_detail.odb))
$(eval $(call lane_stage,4_2_hold,flow/isu_lane/hold.tcl,$(LANE_BUILD)/4_1_cts.odb))
$(eval $(call lane_stage,5_1_grt,flow/isu_lane/global_route.tcl,$(LANE_BUILD)/4_2_hold.odb,,congestion.rpt guide))
$(eval $(call lane_stage,5_2_route,flow/isu_lane/detail_route.tcl,$(LANE_BUILD)/5_1_grt.odb,,drc.rpt))
$(eval $(call lane_stage,6_1_fill,flow/isu_lane/fill.tcl,$(LANE_BUILD)/5_2_route.odb))
$(eval $(call lane_stage,6_2_eco,flow/isu_lane/eco.tcl,$(LANE_BUILD)/6_1_fill.odb,,drc.rpt spef))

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

# Views for the top, from the routed lane, one session for each corner, since a session
# with several gives every view the slow clock-to-output.
LANE_FINAL := 6_2_eco
LANE_VIEW_CORNERS := slow typical fast
LANE_VIEWS := $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_BUILD)/isu_lane_$(corner).lib) $(LANE_BUILD)/isu_lane.lef
$(LANE_VIEWS) &: $(LANE_BUILD)/$(LANE_FINAL).odb flow/isu_lane/views.tcl $(LANE_SDC)
	for corner in $(LANE_VIEW_CORNERS); do \
	  lef=; test $$corner = slow && lef=$(LANE_BUILD)/isu_lane.lef; \
	  $(LANE_ENV) BLOCK_VIEW=1 CORNERS=$$corner VIEW_LIB=$(LANE_BUILD)/isu_lane_$$corner.lib \
	    VIEW_SPEF=$(LANE_BUILD)/isu_lane_$$corner.spef VIEW_LEF=$$lef \
	    STAGE_IN=$(LANE_BUILD)/$(LANE_FINAL) $(call run_pnr,flow/isu_lane/views.tcl,$(LANE_BUILD)/logs/views_$$corner.log); \
	  $(call check_pnr_log,$(LANE_BUILD)/logs/views_$$corner.log) || exit 1; \
	  mv $(LANE_BUILD)/isu_lane_$$corner.lib.new $(LANE_BUILD)/isu_lane_$$corner.lib; \
	done
	mv $(LANE_BUILD)/isu_lane.lef.new $(LANE_BUILD)/isu_lane.lef

# GDS of the routed lane, the kit's cells kept as instances. The register-file macro has
# no layout in the kit, so its cell stays empty.
LANE_GDS := $(LANE_BUILD)/isu_lane.gds
$(LANE_GDS): $(LANE_BUILD)/$(LANE_FINAL).odb flow/common/stream_gds.py
	klayout -zz -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)" \
	  -rd def_file=$(LANE_BUILD)/$(LANE_FINAL).def -rd cells="$(CELL_GDS)" -rd top=isu_lane \
	  -rd allow_empty=$(MACRO_NAME) -rd output=$@.new -r flow/common/stream_gds.py \
	  > $(LANE_BUILD)/logs/gds.log 2>&1 || { tail -20 $(LANE_BUILD)/logs/gds.log; exit 1; }
	mv $@.new $@

# Pictures of the routed lane, and of the congestion of its global route from the guides.
# The layout picture has the congestion map beside it at the same scale.
LANE_PICTURES := runs/isu_lane$(OUTLINE_SUFFIX)_layout.png runs/isu_lane$(OUTLINE_SUFFIX)_congestion.png
LANE_PICTURE_WIDTH := 2400
runs/isu_lane$(OUTLINE_SUFFIX)_layout.png: $(LANE_BUILD)/$(LANE_FINAL).odb runs/isu_lane$(OUTLINE_SUFFIX)_congestion.png flow/common/picture_layout.py
	klayout -zz -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)" -rd def_file=$(LANE_BUILD)/$(LANE_FINAL).def \
	  -rd macros=$(MACRO_NAME) -rd hidden="$(TAP_CELL) $(LANE_FILL_CELLS)" -rd beside=runs/isu_lane$(OUTLINE_SUFFIX)_congestion.png \
	  -rd width=$(LANE_PICTURE_WIDTH) -rd output=$@ -r flow/common/picture_layout.py \
	  > $(LANE_BUILD)/logs/picture_layout.log 2>&1 || { tail -20 $(LANE_BUILD)/logs/picture_layout.log; exit 1; }
runs/isu_lane$(OUTLINE_SUFFIX)_congestion.png: $(LANE_BUILD)/5_1_grt.odb flow/common/congestion_map.py
	python3 flow/common/congestion_map.py --def $(LANE_BUILD)/5_1_grt.def --guides $(LANE_BUILD)/5_1_grt.guide \
	  --tech-lef $(TECH_LEF) --lef $(CELL_LEFS) $(MACRO_LEF) --layers $(LANE_LAYERS) --output $@

# Own checks of the routed lane: floorplan and scan targets placed and routed, the traced
# chains, the spare cells, the abstract's pins, and the macros' functional setup slack at
# the slow corner.
LANE_TOP_CHAIN := 128
LANE_MACRO_SLACK_MIN := 50
# The routed lane holds the specification's utilisation within two points either way.
LANE_UTILISATION_BAND := 2
LANE_CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --chains $(LANE_BUILD)/3_2_scan.chains \
  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) --east-pins $(LANE_EAST_PINS) --settings flow/isu_lane/isu_lane.mk \
  --macro $(MACRO_NAME) --slvt-max $(SLVT_MAX_PCT) --other-chain $(LANE_TOP_CHAIN) --spare-prefix $(SPARE_PREFIX)
LANE_SCAN_CHAINS := $(shell sed -n 's/.*localparam int LANE_SCAN_CHAINS = \([0-9]*\);.*/\1/p' rtl/isu_pkg.sv)

lane-checks: $(LANE_BUILD)/$(LANE_FINAL).odb $(LANE_BUILD)/isu_lane.lef
	$(LANE_CHECK_FLOORPLAN) --stage placed --def $(LANE_BUILD)/3_4_detail.def
	$(LANE_CHECK_FLOORPLAN) --stage routed --band $(LANE_UTILISATION_BAND) --def $(LANE_BUILD)/$(LANE_FINAL).def
	python3 scripts/check_lane_scan.py --def $(LANE_BUILD)/$(LANE_FINAL).def --lef $(CELL_LEFS) $(MACRO_LEF) \
	  --chains $(LANE_SCAN_CHAINS) --max-length $(LANE_SCAN_MAX_LENGTH) --other-chain $(LANE_TOP_CHAIN) \
	  --spare-prefix $(SPARE_PREFIX)
	$(SPARE_CHECK) --def $(LANE_BUILD)/$(LANE_FINAL).def --lef $(CELL_LEFS) $(MACRO_LEF) --chains $(LANE_BUILD)/3_2_scan.chains
	python3 scripts/check_abstract.py --lef $(LANE_BUILD)/isu_lane.lef --east-pins $(LANE_EAST_PINS)
	for pair in $(GRADE_PERIODS); do grade=$${pair%%:*}; period=$${pair#*:}; \
	  echo "macro_slack: grade $$grade, core period $$period ps"; \
	  $(LANE_ENV) CORE_PERIOD=$$period SIGNOFF_MODE=func CORNERS=slow STAGE_IN=$(LANE_BUILD)/$(LANE_FINAL) \
	    MACRO_SLACK_MIN=$(LANE_MACRO_SLACK_MIN) CHECK_SPEF=$(LANE_BUILD)/check_slow.spef \
	    $(call run_pnr,scripts/check_macro_slack.tcl,$(LANE_BUILD)/logs/macro_slack_$$grade.log); \
	  $(call check_pnr_log,$(LANE_BUILD)/logs/macro_slack_$$grade.log) || exit 1; \
	  grep '^macro_slack:' $(LANE_BUILD)/logs/macro_slack_$$grade.log; \
	done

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
.PHONY: lane-synth lane-floorplan lane-place lane-check lane-early lane-equiv lane-congestion lane-views lane-gds \
  lane-route lane-checks lane-pictures lane-signoff ci-lane lane-fwd3
lane-synth: $(LANE_NETLIST)
lane-floorplan: $(LANE_BUILD)/2_3_pdn.odb
lane-place: $(LANE_BUILD)/3_4_detail.odb $(LANE_BUILD)/reports/3_4_detail.timing
lane-route: $(LANE_BUILD)/$(LANE_FINAL).odb
lane-equiv: $(LANE_EQUIV)/pass
lane-congestion: $(LANE_BUILD)/reports/3_4_detail.congestion
lane-views: $(LANE_VIEWS)
lane-gds: $(LANE_GDS)
lane-pictures: $(LANE_PICTURES)

# The whole sign-off run of the lane takes about 20 minutes and up to 36 GB.
lane-signoff: $(LANE_GDS) $(LANE_VIEWS) lane-checks
	signoff run signoff/$(call signoff_name,isu_lane,$(FLOW_GRADE)).toml --out $(BUILD_DIR)/signoff/$(call signoff_name,isu_lane,$(FLOW_GRADE))

lane-check: $(LANE_BUILD)/3_4_detail.odb
	$(LANE_CHECK_FLOORPLAN) --stage placed --def $(LANE_BUILD)/3_4_detail.def

lane-early: $(LANE_BUILD)/3_4_detail.odb
	status=0; for name in $(foreach grade,$(GRADES),$(call signoff_name,isu_lane,$(grade))); do \
	  signoff run signoff/$$name.toml --early $(LANE_BUILD)/3_4_detail.def --out $(BUILD_DIR)/signoff/$$name-early || status=1; \
	done; exit $$status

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
