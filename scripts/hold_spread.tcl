# Hold slack of every endpoint at one corner as a layout stage's own timing reads it,
# for scripts/hold_spread.py, which sets it against sign-off's figure for the same end.
#
# Run by the layout tool from the project's root in a stage's environment (flow/common/
# stage.tcl), with CORNERS set to the one corner, SPREAD_PARASITICS "extracted" (the
# stage's own SPEF beside its database, or else the layout tool's extraction, as the
# stage ran it) "global_route" (the estimate that the global
# route stage repairs on) or "placement" (that of the stages before it), SPREAD_OUT, the file to write, and SPREAD_LAYERS, the signal
# and clock layers of the stage's routing.

source flow/common/stage.tcl
foreach name {SPREAD_PARASITICS SPREAD_OUT CORNERS} {
  if {![info exists ::env($name)]} {
    puts "hold_spread: $name is not set"
    exit 1
  }
}
if {[llength $::env(CORNERS)] != 1} {
  puts "hold_spread: CORNERS must name one corner, not $::env(CORNERS)"
  exit 1
}
load_stage 1
if {[info exists ::env(SPREAD_LAYERS)]} {
  set_routing_layers -signal [lindex $::env(SPREAD_LAYERS) 0] -clock [lindex $::env(SPREAD_LAYERS) 1]
}
switch $::env(SPREAD_PARASITICS) {
  extracted {
    if {[file exists $::env(STAGE_IN).spef]} {
      read_spef $::env(STAGE_IN).spef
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
  default {
    puts "hold_spread: SPREAD_PARASITICS is extracted, global_route or placement, not $::env(SPREAD_PARASITICS)"
    exit 1
  }
}
set out [open $::env(SPREAD_OUT) w]
set count 0
foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
  # a path's pins run from its end back to its start; the slack is in seconds
  set pin [lindex [[$end path] pins] 0]
  puts $out [format "%s %.2f" [get_full_name $pin] [expr {[$end slack] * 1e12}]]
  incr count
}
close $out
puts [format "hold_spread: %d endpoints, worst hold %.1f ps at %s" $count [worst_slack -min] $::env(CORNERS)]
