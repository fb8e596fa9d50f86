# Lane partition constraints, in ps and fF

# Sign-off names the mode in SIGNOFF_MODE (func, bist or shift). The layout flow uses the
# mode "flow": func timing with the test pins left free, so that shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
  set lane_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set lane_mode $::env(SIGNOFF_MODE)
} else {
  set lane_mode func
}
if {$lane_mode ni {func bist shift flow}} {
  error "isu_lane.sdc: unknown mode $lane_mode"
}

# Core clock period of the speed grade, in ps: 1017.25 at 983.04 MHz, 904.22 at 1105.92 MHz
if {[info exists ::CORE_PERIOD]} {
  set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  error "isu_lane.sdc: CORE_PERIOD must give the core clock period in ps"
}

# core clock
if {$lane_mode eq "shift"} {
  set clock_period 10000.0
} else {
  set clock_period $core_period
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file macro has a typical view only, so it gets twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# static test pins
switch $lane_mode {
  func {
    # Functional mode: scan, test bypasses and the BIST collars are off.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports mbist_active]
  }
  bist {
    # At-speed BIST: the collars drive the macros and scan is off.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports mbist_active]
  }
  shift {
    # Scan shift: every flop loads from its scan input and test bypasses are on.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
}

# port drivers and loads
# A block view for the top is written without the drivers, which would add their delay to
# every arc of the view.
set_load 4 [all_outputs]
if {![info exists ::env(BLOCK_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Budgets count from the registers' mean clock arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The latest arrivals and required times keep their share of the core cycle at every grade,
# rounded up to 0.1 ps. The earliest arrivals are the top's wire and cell delays, which do
# not follow the period.
proc cycle_share {period percent} {
  return [expr {ceil($period * $percent * 0.1) / 10.0}]
}

# Latest and earliest arrivals
# Each budget comes from the arrivals that three layouts of the top delivered at the pin
# group, timed flat over all eight lanes in every mode at SS and FF, which differed by up to
# 40 ps: -max is the latest plus 10 to 45 ps, as the lane's setup allows, and -min the
# earliest less 10 to 15 ps (Jinzhou-ISU plan, section Lane port budgets). The top's copies
# of the lane's views hold it to each -max. One lane layout must hold the whole window, so a -min
# below what the top delivers costs hold buffers that then squeeze the setup of the same path.

# Read control and BIST, west. The control leaves the top's dispatch logic after its bundle
# register, and the BIST operation leaves the controller at the north end of the west column.
# Both then cross up to about 270 um of the west column to reach the lane.
set_input_delay {*}$outside -max [cycle_share $core_period 83.56] [get_ports ctl_sel*]
set_input_delay {*}$outside -min 45 [get_ports ctl_sel*]
set_input_delay {*}$outside -max [cycle_share $core_period 85.52] [get_ports ctl_rd_*]
set_input_delay {*}$outside -min 60 [get_ports ctl_rd_*]
set bist_inputs [get_ports {mbist_active mbist_clear mbist_write mbist_read mbist_addr* mbist_data*}]
set_input_delay {*}$outside -max [cycle_share $core_period 74.71] $bist_inputs
set_input_delay {*}$outside -min 40 $bist_inputs
set_input_delay {*}$outside -max [cycle_share $core_period 64.88] [get_ports rst_n]
set_input_delay {*}$outside -min 60 [get_ports rst_n]

# BIST fail bits, west, to the top's status register at the north end
set_output_delay {*}$outside -max [cycle_share $core_period 66.85] [get_ports mbist_fail*]
set_output_delay {*}$outside -min 0 [get_ports mbist_fail*]

# write-back data, east: the top's 550 ps plus its port buffer and the east strip
set_input_delay {*}$outside -max [cycle_share $core_period 72.75] [get_ports wb_*_data*]
set_input_delay {*}$outside -min -5 [get_ports wb_*_data*]

# write-back valids and tags, east: fanned out from the middle channel along
# the east strip, up to 270 um to the lanes at either end of the stack
set_input_delay {*}$outside -max [cycle_share $core_period 80.61] [get_ports wb_*_valid]
set_input_delay {*}$outside -max [cycle_share $core_period 83.56] [get_ports wb_*_tag*]
set_input_delay {*}$outside -min 20 [get_ports {wb_*_valid wb_*_tag*}]

# operands, east: the top's 460 ps plus one buffer and its wire
set_output_delay {*}$outside -max [cycle_share $core_period 55.05] [get_ports opnd_*]
set_output_delay {*}$outside -min 0 [get_ports opnd_*]

# scan ports, west
# In shift the top's scan ports drive and take the lanes' chains straight, so the top's
# 2 ns outside and its wire down the west column both come out of the lane's cycle. On the
# derivative's outline (LANE_OUTLINE tall) that wire runs about 600 um from the north edge
# to u_lane0, and the top took up to 2875 ps in and 2864 ps out.
if {[info exists ::LANE_OUTLINE]} {
  set lane_outline $::LANE_OUTLINE
} elseif {[info exists ::env(LANE_OUTLINE)]} {
  set lane_outline $::env(LANE_OUTLINE)
} else {
  set lane_outline base
}
if {$lane_outline ni {base tall}} {
  error "isu_lane.sdc: unknown outline $lane_outline"
}
if {$lane_mode eq "shift" && $lane_outline eq "tall"} {
  set scan_in_budget 2920
  set scan_out_budget 2910
} elseif {$lane_mode eq "shift"} {
  set scan_in_budget 2840
  set scan_out_budget 2800
} else {
  set scan_in_budget [cycle_share $core_period 58.98]
  set scan_out_budget [cycle_share $core_period 58.98]
}
set_input_delay {*}$outside -max $scan_in_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 17 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# test pins, timed only where the flow leaves them free
# The top holds them by case analysis in every sign-off mode and gives its own test ports no
# delay, so no earliest arrival is known and -min stays at the mean.
if {$lane_mode eq "flow"} {
  set_input_delay {*}$outside -max [cycle_share $core_period 58.98] [get_ports {test_mode scan_en}]
  set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en}]
}
