# Global route, with repair on its wires

source flow/common/stage.tcl
load_stage 1
set_routing_layers -signal $::env(LANE_LAYERS) -clock $::env(LANE_CLOCK_LAYERS)

set regions_file [file normalize $::env(STAGE_OUT).regions]
file delete $regions_file
global_route -congestion_report_file $regions_file
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design
repair_timing -setup -setup_margin $::env(LANE_SETUP_MARGIN)
repair_hold -hold_margin $::env(LANE_HOLD_MARGIN) -setup_margin $::env(LANE_SETUP_MARGIN)

# The repairs moved and added cells, so they are legalised and their nets routed again.
global_route -start_incremental
detailed_placement
file delete $regions_file
global_route -end_incremental -congestion_report_file $regions_file
global_connect
check_placement -verbose

# Overflow summed over the crowded regions. The router writes no report when there are none.
set regions 0
set overflow 0
if {[file exists $regions_file]} {
  set file [open $regions_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      incr regions
      incr overflow [expr {$usage - $capacity}]
    }
  }
  close $file
}

estimate_parasitics -global_routing
set report [open $::env(STAGE_OUT).congestion.rpt.new w]
puts $report [format "congestion: %d crowded regions, overflow %d tracks, setup %.1f ps, tns %.1f ps, hold %.1f ps" \
  $regions $overflow [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
close $report
report_tns
write_guides $::env(STAGE_OUT).guide.new
save_stage
