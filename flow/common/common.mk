# Kit, libraries and run settings shared by the lane and top flows

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
THREADS ?= 4
BUILD_DIR := build
export FLOW_HOME PLATFORM_DIR THREADS

# Outline: the design configuration in designs/outline_OUTLINE.mk places every level and
# names its speed grades. Each outline builds in folders of its own and is judged by
# sign-off configurations of its own, whose names end in the outline's suffix.
OUTLINE ?= base
OUTLINES := base tall
ifeq ($(filter $(OUTLINE),$(OUTLINES)),)
$(error OUTLINE must be one of $(OUTLINES), not $(OUTLINE))
endif
include designs/outline_$(OUTLINE).mk

# Speed grades and their core clock periods, ps
# The outline names its grades (GRADES) and the one its layout is built at (FLOW_GRADE).
# The sign-off names are isu_lane and isu at 983.04 MHz and isu_lane_1106 and isu_1106
# at 1105.92 MHz, each followed by the outline's suffix.
PERIOD_983 := 1017.25
PERIOD_1106 := 904.22
CORE_PERIOD := $(PERIOD_$(FLOW_GRADE))
export CORE_PERIOD
grade_suffix = $(if $(filter 983,$(1)),,_$(1))
signoff_name = $(1)$(call grade_suffix,$(2))$(OUTLINE_SUFFIX)
GRADE_PERIODS := $(foreach grade,$(GRADES),$(grade):$(PERIOD_$(grade)))

# physical views
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
MACRO_NAME := fakeregfile_64x64
MACRO_LEF := $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef
MACRO_LIB := $(LIB_DIR)/$(MACRO_NAME).lib
SITE := asap7sc7p5t
TAP_CELL := TAPCELL_ASAP7_75t_L
SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export TECH_LEF CELL_LEFS MACRO_NAME MACRO_LEF MACRO_LIB SITE TAP_CELL SET_RC_TCL RCX_RULES

# layouts of the cells, and the technology file that maps layers for the GDS
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Liberty by corner
# LVT is the base flavour and SLVT serves timing repair. RVT buffers and sequential cells are
# read only for cells that others name: the specification's port driver BUFx4_ASAP7_75t_R, and
# the clock gate cell of isu_clock_gate.
VT_FLAVOURS := LVT SLVT
kit_libs = $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib
SLOW_LIBS := $(call kit_libs,SS) $(MACRO_LIB)
FAST_LIBS := $(call kit_libs,FF) $(MACRO_LIB)
TYPICAL_LIBS := $(call kit_libs,TT) $(MACRO_LIB)
export SLOW_LIBS FAST_LIBS TYPICAL_LIBS

# cells kept out of synthesis and repair
# DFFHQx4 and DFFLQx4 have no scan twin. The xp and x1p sizes, which include the HB delay
# cells, are barred as in the kit's own flow. Synthesis and repair never pick RVT.
DONT_USE_CELLS := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R
export DONT_USE_CELLS

# SLVT share limit, percent of cells
SLVT_MAX_PCT := 35
export SLVT_MAX_PCT

# Spare cells for metal-only ECOs
# Each cluster holds the mix below, inputs tied low and outputs open. The kit has no 2:1
# multiplexer cell, so AO22x1, the cell of the scan multiplexers, stands for one, with a
# spare inverter for its select. The kit's Liberty sets no load limit on its tie cells, so
# a tie feeds at most 8 inputs, as the ties that synthesis placed here do.
SPARE_PREFIX := spare_
SPARE_CELLS := $(addsuffix _ASAP7_75t_L,INVx2 INVx2 BUFx2 BUFx4 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI21x1 OAI21x1 \
  AO22x1 SDFHx1)
SPARE_TIE_CELL := TIELOx1_ASAP7_75t_L
SPARE_TIE_FANOUT := 8
# widest row of a cluster, um
SPARE_ROW_WIDTH := 3.0
# Spare gates per level, percent of its other logic cells, and the route distance (um)
# from any point of its logic area to the nearest cluster
SPARE_SHARE := 1 2
SPARE_DISTANCE := 25
SPARE_SETTINGS := SPARE_PREFIX SPARE_CELLS SPARE_TIE_CELL SPARE_TIE_FANOUT SPARE_ROW_WIDTH
export $(SPARE_SETTINGS)
SPARE_CHECK = python3 scripts/check_spares.py --prefix $(SPARE_PREFIX) --cells $(SPARE_CELLS) \
  --tie-cell $(SPARE_TIE_CELL) --tie-fanout $(SPARE_TIE_FANOUT) --share $(SPARE_SHARE) --distance $(SPARE_DISTANCE)
