# Views for the chip team, from the signed-off layouts of the top and the lane

HANDOFF := $(BUILD_DIR)/handoff$(OUTLINE_SUFFIX)
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_THREADS := 2
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := $(TOP_MODES)
$(HANDOFF)/% views/isu_%: THREADS := $(HANDOFF_THREADS)

# Sign-off names its parasitics by corner.
handoff_rc_slow := SS
handoff_rc_typical := TT
handoff_rc_fast := FF
upper = $(shell echo '$(1)' | tr a-z A-Z)

# Sources
HANDOFF_TOP_DEF := $(TOP_SIGNOFF)/layout/final.def
HANDOFF_TOP_NETLIST := $(TOP_SIGNOFF)/layout/final.v
HANDOFF_TOP_PG_NETLIST := $(TOP_SIGNOFF)/layout/final.pg.v
HANDOFF_TOP_SPEF := $(TOP_SIGNOFF)/parasitics
HANDOFF_TOP_REPORT := $(TOP_SIGNOFF)/report.json
HANDOFF_TOP_GDS := $(TOP_BUILD)/final.gds
HANDOFF_TOP_CHAINS := $(TOP_BUILD)/3_2_scan.chains
HANDOFF_BUMPS := $(TOP_BUMPS)
HANDOFF_LANE_DEF := $(LANE_SIGNOFF)/layout/final.def
HANDOFF_LANE_NETLIST := $(LANE_SIGNOFF)/layout/final.v
HANDOFF_LANE_PG_NETLIST := $(LANE_SIGNOFF)/layout/final.pg.v
HANDOFF_LANE_SPEF := $(LANE_SIGNOFF)/parasitics
HANDOFF_LANE_LEF := $(LANE_BUILD)/isu_lane.lef
HANDOFF_LANE_CHAINS := $(LANE_BUILD)/3_2_scan.chains
handoff_lane_lib = $(LANE_BUILD)/isu_lane_$(1).lib
HANDOFF_SOURCES := $(HANDOFF_TOP_DEF) $(HANDOFF_TOP_NETLIST) $(HANDOFF_TOP_PG_NETLIST) $(HANDOFF_TOP_REPORT) \
  $(foreach rc,SS TT FF,$(HANDOFF_TOP_SPEF)/$(rc).spef $(HANDOFF_LANE_SPEF)/$(rc).spef) \
  $(HANDOFF_TOP_GDS) $(TOP_BUILD)/final.def $(HANDOFF_TOP_CHAINS) $(TOP_LANE_LEF) $(HANDOFF_BUMPS) \
  $(HANDOFF_LANE_DEF) $(HANDOFF_LANE_NETLIST) $(HANDOFF_LANE_PG_NETLIST) $(LANE_GDS) $(HANDOFF_LANE_LEF) \
  $(LANE_BUILD)/$(LANE_FINAL).def $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_lane_lib,$(corner))) \
  $(HANDOFF_LANE_CHAINS) $(LANE_EAST_PINS)

# The sources are listed here rather than named as prerequisites, so that the
# hand-off never reruns the flow that wrote them. A change to any of them, by
# size or time, makes every view again.
HANDOFF_SEEN := $(HANDOFF_LOGS)/sources.seen
$(HANDOFF_SEEN): handoff-sources
	mkdir -p $(@D)
	@missing=; for file in $(HANDOFF_SOURCES); do test -s $$file || missing="$$missing $$file"; done; \
	  test -z "$$missing" || { echo "handoff: missing or empty:$$missing; make signoff writes the sources" >&2; exit 1; }
	cmp -s $(TOP_BUILD)/final.def $(HANDOFF_TOP_DEF) || { echo "handoff: $(TOP_BUILD)/final.def is not the" \
	  "signed-off $(HANDOFF_TOP_DEF), so its GDS and chains are not either; run make signoff" >&2; exit 1; }
	cmp -s $(LANE_BUILD)/$(LANE_FINAL).def $(HANDOFF_LANE_DEF) || { echo "handoff: $(LANE_BUILD)/$(LANE_FINAL).def is not" \
	  "the signed-off $(HANDOFF_LANE_DEF), so its GDS, views and chains are not either; run make signoff" >&2; exit 1; }
	ls -lL --time-style=full-iso $(HANDOFF_SOURCES) > $@.new
	cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new
.PHONY: handoff-sources
handoff-sources:

HANDOFF_CHECK := python3 scripts/handoff/check_handoff.py

# GDS: the merged top and the lane
$(HANDOFF)/gds/isu.gds: $(HANDOFF_SEEN) scripts/handoff/check_handoff.py
	mkdir -p $(@D) && cp $(HANDOFF_TOP_GDS) $@.new
	$(HANDOFF_CHECK) gds --gds $@.new --top isu --cells isu_lane $(MACRO_NAME)
	mv $@.new $@
$(HANDOFF)/gds/isu_lane.gds: $(HANDOFF_SEEN) scripts/handoff/check_handoff.py
	mkdir -p $(@D) && cp $(LANE_GDS) $@.new
	$(HANDOFF_CHECK) gds --gds $@.new --top isu_lane --cells $(MACRO_NAME)
	mv $@.new $@

# LEF: the top's abstract from its layout, open at its pins and with the supply
# pins at the bumps' feed points, and the lane's own
$(HANDOFF)/lef/isu.lef: $(HANDOFF_SEEN) scripts/handoff/abstract.tcl scripts/handoff/chip_abstract.py \
  scripts/handoff/layout.py scripts/handoff/check_handoff.py
	mkdir -p $(@D)
	HANDOFF_DEF=$(HANDOFF_TOP_DEF) EXTRA_LEFS=$(TOP_LANE_LEF) HANDOFF_LEF=$(HANDOFF_LOGS)/isu_abstract.lef \
	  $(call run_pnr,scripts/handoff/abstract.tcl,$(HANDOFF_LOGS)/abstract.log)
	$(call check_pnr_log,$(HANDOFF_LOGS)/abstract.log)
	python3 scripts/handoff/chip_abstract.py --lef $(HANDOFF_LOGS)/isu_abstract.lef --bumps $(HANDOFF_BUMPS) --output $@.new
	$(HANDOFF_CHECK) abstract --lef $@.new --def $(HANDOFF_TOP_DEF) --bumps $(HANDOFF_BUMPS)
	mv $@.new $@
$(HANDOFF)/lef/isu_lane.lef: $(HANDOFF_SEEN) scripts/check_abstract.py
	mkdir -p $(@D) && cp $(HANDOFF_LANE_LEF) $@.new
	python3 scripts/check_abstract.py --lef $@.new --east-pins $(LANE_EAST_PINS)
	mv $@.new $@

# Liberty: a timing model of the top at each corner, one session each, from the
# functional constraints without drivers, and the lane's views that the top's
# sign-off read
HANDOFF_TOP_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/isu_$(corner).lib)
HANDOFF_LANE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/isu_lane_$(corner).lib)
$(HANDOFF_TOP_LIBS): $(HANDOFF)/lib/isu_%.lib: $(HANDOFF_SEEN) $(TOP_SDC) scripts/handoff/timing_model.tcl \
  flow/common/stage.tcl
	mkdir -p $(@D)
	env DESIGN_SDC=$(TOP_SDC) SIGNOFF_MODE=func BLOCK_VIEW=1 CORNERS=$* EXTRA_LEFS=$(TOP_LANE_LEF) \
	  EXTRA_$(call upper,$*)_LIBS=$(call handoff_lane_lib,$*) HANDOFF_DEF=$(HANDOFF_TOP_DEF) \
	  HANDOFF_SPEF=$(HANDOFF_TOP_SPEF)/$(handoff_rc_$*).spef HANDOFF_LIB=$@ \
	  $(call run_pnr,scripts/handoff/timing_model.tcl,$(HANDOFF_LOGS)/timing_model_$*.log)
	$(call check_pnr_log,$(HANDOFF_LOGS)/timing_model_$*.log)
	mv $@.new $@
$(HANDOFF_LANE_LIBS): $(HANDOFF)/lib/isu_lane_%.lib: $(HANDOFF_SEEN)
	mkdir -p $(@D) && cp $(call handoff_lane_lib,$*) $@
$(HANDOFF_LOGS)/liberty.checked: $(HANDOFF_TOP_LIBS) $(HANDOFF_LANE_LIBS) scripts/handoff/check_handoff.py
	$(HANDOFF_CHECK) liberty --cell isu --libs $(HANDOFF_TOP_LIBS) --def $(HANDOFF_TOP_DEF)
	$(HANDOFF_CHECK) liberty --cell isu_lane --clocks clk --libs $(HANDOFF_LANE_LIBS) --def $(HANDOFF_LANE_DEF)
	touch $@

# Netlists as placed and routed, as sign-off wrote them from each layout, with
# and without the supply connections
$(HANDOFF)/netlist/isu.v $(HANDOFF)/netlist/isu.pg.v: $(HANDOFF)/netlist/isu%: $(HANDOFF_SEEN) \
  scripts/handoff/check_handoff.py
	mkdir -p $(@D) && cp $(TOP_SIGNOFF)/layout/final$* $@.new
	$(HANDOFF_CHECK) netlist --netlist $@.new --module isu --instances isu_lane:8
	mv $@.new $@
$(HANDOFF)/netlist/isu_lane.v $(HANDOFF)/netlist/isu_lane.pg.v: $(HANDOFF)/netlist/isu_lane%: $(HANDOFF_SEEN) \
  scripts/handoff/check_handoff.py
	mkdir -p $(@D) && cp $(LANE_SIGNOFF)/layout/final$* $@.new
	$(HANDOFF_CHECK) netlist --netlist $@.new --module isu_lane --instances $(MACRO_NAME):$(LANE_MACROS)
	mv $@.new $@

# SPEF: the kit has one set of extraction rules, so sign-off's parasitics are the
# same at every corner and each level hands off one file.
handoff_spef_isu := $(HANDOFF_TOP_SPEF)
handoff_spef_isu_lane := $(HANDOFF_LANE_SPEF)
$(HANDOFF)/spef/isu.spef $(HANDOFF)/spef/isu_lane.spef: $(HANDOFF)/spef/%.spef: $(HANDOFF_SEEN) \
  scripts/handoff/check_handoff.py
	mkdir -p $(@D)
	for rc in TT FF; do cmp -s $(handoff_spef_$*)/SS.spef $(handoff_spef_$*)/$$rc.spef || { \
	  echo "handoff: sign-off's $$rc parasitics of $* differ from SS; hand off one SPEF a corner" >&2; exit 1; }; done
	cp $(handoff_spef_$*)/SS.spef $@.new
	$(HANDOFF_CHECK) spef --spef $@.new --design $*
	mv $@.new $@

# SDC: each mode at each speed grade resolved on the routed top as sign-off reads it
# at the slow corner, then read alone into a fresh timer, which must find the same
# worst slack. The layout tool picks the port budgets' reference register otherwise
# than sign-off's timer does, so the open timer resolves them here. The files of the
# 983.04 MHz grade are isu_MODE.sdc, those of 1105.92 MHz isu_MODE_1106.sdc.
handoff_sdc = $(HANDOFF)/sdc/isu_$(1)$(call grade_suffix,$(2)).sdc
HANDOFF_SDCS := $(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(mode),$(grade))))
define handoff_sdc_rule
$(call handoff_sdc,$(1),$(2)): $(HANDOFF_SEEN) $(TOP_SDC) scripts/handoff/resolve_sdc.tcl \
  scripts/handoff/readback_sdc.tcl scripts/handoff/check_handoff.py flow/common/stage.tcl
	mkdir -p $$(@D)
	env CORE_PERIOD=$(PERIOD_$(2)) SIGNOFF_MODE=$(1) DESIGN_SDC=$(TOP_SDC) EXTRA_LEFS=$(TOP_LANE_LEF) \
	  EXTRA_LIBS=$(call handoff_lane_lib,slow) HANDOFF_DEF=$(HANDOFF_TOP_DEF) HANDOFF_SPEF=$(HANDOFF_TOP_SPEF)/SS.spef \
	  HANDOFF_SDC=$$@ openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff/resolve_sdc.tcl \
	  > $(HANDOFF_LOGS)/sdc_$(1)_$(2).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/sdc_$(1)_$(2).log; exit 1; }
	env HANDOFF_LIBS="$(SLOW_LIBS) $(call handoff_lane_lib,slow)" HANDOFF_NETLIST=$(HANDOFF_TOP_NETLIST) \
	  HANDOFF_SPEF=$(HANDOFF_TOP_SPEF)/SS.spef HANDOFF_SDC=$$@.new \
	  sta -no_init -no_splash -exit scripts/handoff/readback_sdc.tcl \
	  > $(HANDOFF_LOGS)/sdc_$(1)_$(2).readback.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/sdc_$(1)_$(2).readback.log; exit 1; }
	$(HANDOFF_CHECK) sdc --sdc $$@.new --original-log $(HANDOFF_LOGS)/sdc_$(1)_$(2).log \
	  --readback-log $(HANDOFF_LOGS)/sdc_$(1)_$(2).readback.log
	mv $$@.new $$@
endef
$(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(mode),$(grade)))))

# Scan chain order of each level, as the stitching step wrote it
$(HANDOFF)/scan/isu.chains: $(HANDOFF_SEEN)
	mkdir -p $(@D) && cp $(HANDOFF_TOP_CHAINS) $@
$(HANDOFF)/scan/isu_lane.chains: $(HANDOFF_SEEN)
	mkdir -p $(@D) && cp $(HANDOFF_LANE_CHAINS) $@

# East pin order from the routed top, and the pin-order check of the same layout
EAST_PIN_VIEW := views/isu$(OUTLINE_SUFFIX)_east_pins.csv
TEST_PORT_VIEW := views/isu$(OUTLINE_SUFFIX)_test_ports.rst
$(EAST_PIN_VIEW): $(HANDOFF_SEEN) scripts/handoff/east_pins.py scripts/handoff/layout.py scripts/check_top.py
	python3 scripts/handoff/east_pins.py --def $(HANDOFF_TOP_DEF) --output $(HANDOFF_LOGS)/$(notdir $@)
	python3 scripts/check_top.py east-pins --def $(HANDOFF_TOP_DEF) --lef $(TOP_LANE_LEF) --east-order $(LANE_EAST_PINS)
	mkdir -p $(@D) && mv $(HANDOFF_LOGS)/$(notdir $@) $@

# Test port map: mode pins from the hand-off constraints, chains traced through
# the final netlists against their order files, BIST cycles from the bench
$(TEST_PORT_VIEW): $(HANDOFF_SEEN) $(HANDOFF_SDCS) rtl/isu_pkg.sv scripts/handoff/test_ports.py \
  scripts/check_top_scan.py
	python3 scripts/handoff/test_ports.py --package rtl/isu_pkg.sv --top-netlist $(HANDOFF_TOP_NETLIST) \
	  --lane-netlist $(HANDOFF_LANE_NETLIST) --top-chains $(HANDOFF_TOP_CHAINS) --lane-chains $(HANDOFF_LANE_CHAINS) \
	  --sdc-dir $(HANDOFF)/sdc --report $(HANDOFF_TOP_REPORT) --output $(HANDOFF_LOGS)/$(notdir $@)
	mkdir -p $(@D) && mv $(HANDOFF_LOGS)/$(notdir $@) $@

# Spare cells of both levels. The flow's final DEFs give the committed views, and the
# hand-off writes them again from the signed-off layouts, which must give the same files.
LANE_SPARE_VIEW := views/isu_lane$(OUTLINE_SUFFIX)_spares.csv
TOP_SPARE_VIEW := views/isu$(OUTLINE_SUFFIX)_spares.csv
SPARE_VIEWS := $(LANE_SPARE_VIEW) $(TOP_SPARE_VIEW)
spare_view = python3 scripts/handoff/spares.py --def $(1) --prefix $(SPARE_PREFIX) --output $(2) $(if $(3),--used $(3))
.PHONY: spares-views
spares-views:
	$(call spare_view,$(LANE_BUILD)/$(LANE_FINAL).def,$(LANE_SPARE_VIEW))
	$(call spare_view,$(TOP_BUILD)/final.def,$(TOP_SPARE_VIEW))
$(HANDOFF_LOGS)/spares.compared: $(HANDOFF_SEEN) $(SPARE_VIEWS) scripts/handoff/spares.py scripts/handoff/layout.py
	mkdir -p $(@D)
	$(call spare_view,$(HANDOFF_LANE_DEF),$(HANDOFF_LOGS)/$(notdir $(LANE_SPARE_VIEW)))
	$(call spare_view,$(HANDOFF_TOP_DEF),$(HANDOFF_LOGS)/$(notdir $(TOP_SPARE_VIEW)))
	for view in $(SPARE_VIEWS); do \
	  diff $$view $(HANDOFF_LOGS)/$$(basename $$view) > $(HANDOFF_LOGS)/spares.diff || { head -20 $(HANDOFF_LOGS)/spares.diff; \
	    echo "handoff: $$view is not the signed-off layout's; make spares-views writes it, to be committed" >&2; exit 1; }; \
	done
	touch $@

HANDOFF_VIEWS := $(EAST_PIN_VIEW) $(TEST_PORT_VIEW) $(SPARE_VIEWS)
$(addprefix $(HANDOFF)/,$(notdir $(HANDOFF_VIEWS))): $(HANDOFF)/%: views/%
	cp $< $@
$(addprefix $(HANDOFF)/,$(notdir $(SPARE_VIEWS))): $(HANDOFF_LOGS)/spares.compared

# Every file of the hand-off and its sources
HANDOFF_MANIFEST := gds/isu.gds=$(HANDOFF_TOP_GDS) gds/isu_lane.gds=$(LANE_GDS) \
  lef/isu.lef=$(HANDOFF_TOP_DEF),$(HANDOFF_BUMPS) lef/isu_lane.lef=$(HANDOFF_LANE_LEF) \
  $(foreach corner,$(HANDOFF_CORNERS),lib/isu_$(corner).lib=$(HANDOFF_TOP_DEF),$(HANDOFF_TOP_SPEF)/$(handoff_rc_$(corner)).spef,$(TOP_SDC) \
    lib/isu_lane_$(corner).lib=$(call handoff_lane_lib,$(corner))) \
  netlist/isu.v=$(HANDOFF_TOP_NETLIST) netlist/isu.pg.v=$(HANDOFF_TOP_PG_NETLIST) \
  netlist/isu_lane.v=$(HANDOFF_LANE_NETLIST) netlist/isu_lane.pg.v=$(HANDOFF_LANE_PG_NETLIST) \
  spef/isu.spef=$(HANDOFF_TOP_SPEF)/SS.spef,TT.spef,FF.spef spef/isu_lane.spef=$(HANDOFF_LANE_SPEF)/SS.spef,TT.spef,FF.spef \
  $(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),$(patsubst $(HANDOFF)/%,%,$(call handoff_sdc,$(mode),$(grade)))=$(TOP_SDC),$(HANDOFF_TOP_DEF))) \
  scan/isu.chains=$(HANDOFF_TOP_CHAINS) scan/isu_lane.chains=$(HANDOFF_LANE_CHAINS) \
  $(foreach view,$(HANDOFF_VIEWS),$(notdir $(view))=$(view))
HANDOFF_FILES := $(foreach entry,$(HANDOFF_MANIFEST),$(HANDOFF)/$(firstword $(subst =, ,$(entry))))
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) scripts/handoff/manifest.py
	python3 scripts/handoff/manifest.py --folder $(HANDOFF) --output $@ $(addprefix --entry ,$(HANDOFF_MANIFEST))

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST $(HANDOFF_LOGS)/liberty.checked
	cat $(HANDOFF)/MANIFEST
