# Jinzhou-ISU top level constraints, in ps and fF

# Mode: func, bist, shift, or flow for implementation. The flow mode times
# the core clock at its functional period and leaves the test pins free, so
# that shift paths get hold repair during placement.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func bist shift flow}} {
  error "SIGNOFF_MODE must be func, bist, shift or flow, not $mode"
}

# Core clock period of the speed grade, in ps: 1017.25 at 983.04 MHz, 904.22 at 1105.92 MHz
if {[info exists ::CORE_PERIOD]} {
  set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  error "CORE_PERIOD must give the core clock period in ps"
}
set ring_period 10000.0
set shift_period 10000.0

# The interface budgets keep their share of the core cycle at every grade, rounded up to 0.1 ps.
proc cycle_share {period percent} {
  return [expr {ceil($period * $percent * 0.1) / 10.0}]
}

# Core clock
if {$mode eq "shift"} {
  create_clock -name clk -period $shift_period [get_ports clk]
} else {
  create_clock -name clk -period $core_period [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Clock slew
# Every pin of both trees is held to 60 ps at each corner, the figure that the
# registers' clock pins must meet at the typical corner.
set_max_transition 60 -clock_path [all_clocks]

# Test pins per mode
switch $mode {
  func {
    # Functional mode holds scan, test and BIST off.
    set_case_analysis 0 [get_ports test_mode]
    # Scan shift is off in functional mode.
    set_case_analysis 0 [get_ports scan_en]
    # Memory BIST is off in functional mode.
    set_case_analysis 0 [get_ports mbist_mode]
  }
  bist {
    # At-speed BIST runs with the reset synchronisers in use.
    set_case_analysis 0 [get_ports test_mode]
    # Scan shift is off while BIST runs.
    set_case_analysis 0 [get_ports scan_en]
    # BIST mode selects the collars and the controller.
    set_case_analysis 1 [get_ports mbist_mode]
  }
  shift {
    # Scan test bypasses the reset synchronisers and opens every clock gate.
    set_case_analysis 1 [get_ports test_mode]
    # Shift mode times the chains only.
    set_case_analysis 1 [get_ports scan_en]
    # BIST is off during scan, and mbist_mode changes only in reset.
    set_case_analysis 0 [get_ports mbist_mode]
  }
}

# Drivers and loads
# A block view for the chip is written without the drivers, which would add their delay to
# every arc of the view.
if {![info exists ::env(BLOCK_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 10 [get_ports {ring_in_ready ring_out_valid ring_out_first ring_out_data*}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register-file macros inside the lanes have a typical view only, so
# they take twice the derate. They are seen only when both levels are linked.
set typical_only [get_lib_cells -quiet */fakeregfile_64x64]
if {[llength $typical_only]} {
  set_timing_derate -cell_delay -early 0.90 $typical_only
  set_timing_derate -cell_delay -late 1.10 $typical_only
}

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Packet ports, west
set packet_inputs [get_ports {pkt*_valid pkt*_data*}]
set_input_delay {*}$core_outside -max [cycle_share $core_period 39.33] $packet_inputs
set_input_delay {*}$core_outside -min 0 $packet_inputs
set_output_delay {*}$core_outside -max [cycle_share $core_period 44.24] [get_ports pkt*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports pkt*_ready]

# Operands and slot control, east
set east_outputs [get_ports {opnd_* slot_*}]
set_output_delay {*}$core_outside -max [cycle_share $core_period 45.22] $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# Write-back, east
set writeback_inputs [get_ports wb_*]
set_input_delay {*}$core_outside -max [cycle_share $core_period 54.07] $writeback_inputs
set_input_delay {*}$core_outside -min 0 $writeback_inputs

# Register ring, north
set ring_inputs [get_ports {ring_in_valid ring_in_first ring_in_data* ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_first ring_out_data*}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# BIST status, north
# mbist_done and mbist_pass leave registers beside the north strip. Their budget is the
# plan's 500 ps of the 983.04 MHz cycle, kept as a share like the others.
set bist_outputs [get_ports {mbist_done mbist_pass}]
set_output_delay {*}$core_outside -max [cycle_share $core_period 49.16] $bist_outputs
set_output_delay {*}$core_outside -min 0 $bist_outputs

# Scan ports, north
# Every chain but the last shifts on clk: the lanes' chains first, then the
# top's own. The last chain holds the ring_clk flops.
set scan_chains [llength [get_ports {scan_in[*]}]]
set ring_chain [expr {$scan_chains - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set ring_scan_in [get_ports "scan_in\[$ring_chain\]"]
set ring_scan_out [get_ports "scan_out\[$ring_chain\]"]

set_input_delay {*}$core_outside -max 2000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 2000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 2000 $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max 2000 $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out

# The layout flow may time the core chains' scan ports for setup at the functional period,
# where they are otherwise idle, so that its repair holds each scan wire to a lane within the
# lane's budgets of shift. ISU_FLOW_SCAN_DELAY then gives their outside delay in ps: the
# lane's scan budget of the functional cycle less what the shift budget leaves the top
# after the 2 ns outside. Hold stays unchecked there, as it is with the ports idle.
set flow_scan [expr {$mode eq "flow" && [info exists ::env(ISU_FLOW_SCAN_DELAY)] && $::env(ISU_FLOW_SCAN_DELAY) ne ""}]
if {$flow_scan} {
  set_input_delay {*}$core_outside $::env(ISU_FLOW_SCAN_DELAY) $core_scan_in
  set_output_delay {*}$core_outside $::env(ISU_FLOW_SCAN_DELAY) $core_scan_out
}

# Ports idle in a mode
if {$mode eq "shift"} {
  # The functional ports carry nothing during scan shift, which times only
  # the chains and the ring.
  set_false_path -from [concat $packet_inputs $writeback_inputs]
  # Functional outputs only toggle with the shifted data, so nothing is timed to them.
  set_false_path -to [concat [get_ports pkt*_ready] $east_outputs $bist_outputs]
} elseif {!$flow_scan} {
  # Scan ports carry data only in shift mode, where they are timed. In the
  # other modes scan_en is low or free and the chains' ends are unused.
  set_false_path -from [get_ports {scan_in[*]}]
  # Scan outputs are unused outside shift mode, where they are timed.
  set_false_path -to [get_ports {scan_out[*]}]
} else {
  # The flow times the scan ports for setup alone (see the scan ports above).
  set_false_path -hold -from [get_ports {scan_in[*]}]
  # The flow times the scan outputs for setup alone.
  set_false_path -hold -to [get_ports {scan_out[*]}]
}

# Crossings between clk and ring_clk
# Configuration and status cross through held registers with a four-phase
# handshake and two-stage synchronisers, and the core reset flag through a
# synchroniser. We bound every crossing by the shorter of the two periods so
# that held data settles before its request is seen, and drop hold, which a
# synchroniser makes meaningless.
if {$mode eq "shift"} {
  set crossing_bound [expr {min($shift_period, $ring_period)}]
} else {
  set crossing_bound [expr {min($core_period, $ring_period)}]
}
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold is not checked across the asynchronous clocks, see the bound above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold is not checked across the asynchronous clocks, see the bound above.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous inputs
# The resets are asserted asynchronously and released through two-stage
# synchronisers in their own domain, and mbist_start is synchronised into the
# core domain. We bound each like the crossings and drop hold.
set async_inputs [get_ports {rst_n ring_rst_n mbist_start}]
set_max_delay $crossing_bound -ignore_clock_latency -from $async_inputs
# Asynchronous inputs have no hold relation to either clock.
set_false_path -hold -from $async_inputs
