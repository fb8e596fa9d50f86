# Hold slack of every endpoint at one corner as a layout stage's own timing reads it,
# for scripts/hold_spread.py, which sets it against sign-off's figure for the same end.
#
# Run by the layout tool from the project's root in a stage's environment (flow/common/
# stage.tcl), with CORNERS set to the one corner, or to the stage's corners and
# SPREAD_CORNER to the one to time, SPREAD_PARASITICS "extracted" (the stage's own SPEF
# beside its database, or else the layout tool's extraction, as the stage ran it)
# "global_route" (the estimate that the global route stage repairs on) "placement" (that
# of the stages before it) or "spef" (the file SPREAD_SPEF, such as sign-off's own
# extraction), SPREAD_OUT, the file to write, and SPREAD_LAYERS, the signal and clock
# layers of the stage's routing. The worst hold path to each end pin that SPREAD_PATHS
# names is written in full to SPREAD_OUT.paths. With SPREAD_CONSTRAINTS "last" the
# constraints are read after a SPEF file, as sign-off reads them, rather than before the
# parasitics, as every stage reads them.

source flow/common/stage.tcl
foreach name {SPREAD_PARASITICS SPREAD_OUT CORNERS} {
  if {![info exists ::env($name)]} {
    puts "hold_spread: $name is not set"
    exit 1
  }
}

# The port budgets count from the register nearest the mean clock arrival over every corner
# of the session, so the stage's corners are loaded together where it ran with several.
if {[info exists ::env(SPREAD_CORNER)]} {
  set corner $::env(SPREAD_CORNER)
  if {$corner ni $::env(CORNERS)} {
    puts "hold_spread: SPREAD_CORNER $corner is not one of CORNERS ($::env(CORNERS))"
    exit 1
  }
} elseif {[llength $::env(CORNERS)] != 1} {
  puts "hold_spread: CORNERS must name one corner, not $::env(CORNERS), or SPREAD_CORNER one of them"
  exit 1
} else {
  set corner $::env(CORNERS)
}

# The port budgets' reference register is chosen on the parasitics that the timer holds when
# the constraints are read.
set constrain_last 0
if {[info exists ::env(SPREAD_CONSTRAINTS)]} {
  if {$::env(SPREAD_CONSTRAINTS) ni {first last}} {
    puts "hold_spread: SPREAD_CONSTRAINTS is first or last, not $::env(SPREAD_CONSTRAINTS)"
    exit 1
  }
  set constrain_last [expr {$::env(SPREAD_CONSTRAINTS) eq "last"}]
}
if {$constrain_last} {
  read_views
  read_db $::env(STAGE_IN).odb
  source $::env(SET_RC_TCL)
  if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
} else {
  load_stage 1
}
if {[info exists ::env(SPREAD_LAYERS)]} {
  set_routing_layers -signal [lindex $::env(SPREAD_LAYERS) 0] -clock [lindex $::env(SPREAD_LAYERS) 1]
}
switch $::env(SPREAD_PARASITICS) {
  extracted {
    if {[file exists $::env(STAGE_IN).spef]} {
      set spef $::env(STAGE_IN).spef
      read_spef $spef
    } else {
      extract_parasitics -ext_model_file $::env(RCX_RULES)
    }
  }
  global_route {
    global_route
    estimate_parasitics -global_routing
  }
  placement {
    estimate_parasitics -placement
  }
  spef {
    if {![info exists ::env(SPREAD_SPEF)] || ![file exists $::env(SPREAD_SPEF)]} {
      puts "hold_spread: SPREAD_SPEF must name an existing file"
      exit 1
    }
    set spef $::env(SPREAD_SPEF)
    read_spef $spef
  }
  default {
    puts "hold_spread: SPREAD_PARASITICS is extracted, global_route, placement or spef, not $::env(SPREAD_PARASITICS)"
    exit 1
  }
}

# Read last, the constraints choose their reference register on these parasitics. The
# file is then read again, as sign-off does, since the timer keeps the reduced model of
# each net that the constraints' arrivals were timed on.
if {$constrain_last} {
  if {![info exists spef]} {
    puts "hold_spread: SPREAD_CONSTRAINTS last needs a SPEF file"
    exit 1
  }
  set ::clock_tree_built 1
  read_sdc $::env(DESIGN_SDC)
  set_propagated_clock [all_clocks]
  read_spef $spef
}

# reference of the port budgets
if {[info exists ::outside] && [set at [lsearch -exact $::outside -reference_pin]] >= 0} {
  puts "hold_spread: port budgets from [get_full_name [lindex $::outside $at+1]] over $::env(CORNERS)"
}

set out [open $::env(SPREAD_OUT) w]
set count 0
foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 10000000 -endpoint_path_count 1] {
  # a path's pins run from its end back to its start; the slack is in seconds
  set pin [lindex [[$end path] pins] 0]
  puts $out [format "%s %.2f" [get_full_name $pin] [expr {[$end slack] * 1e12}]]
  incr count
}
close $out
puts [format "hold_spread: %d endpoints, worst hold %.1f ps at %s, mode %s" $count \
  [worst_slack -corner $corner -min] $corner [env_list SIGNOFF_MODE]]

# full paths of the ends asked for
if {[info exists ::env(SPREAD_PATHS)]} {
  file delete $::env(SPREAD_OUT).paths
  foreach name $::env(SPREAD_PATHS) {
    set pin [get_pins $name]
    if {![llength $pin]} {
      puts "hold_spread: no pin $name"
      exit 1
    }
    report_checks -path_delay min -to $pin -corner $corner -format full_clock_expanded \
      -fields {slew cap fanout} -digits 4 >> $::env(SPREAD_OUT).paths
  }
}
