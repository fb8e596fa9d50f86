# Global route of the placed lane, for its congestion

source flow/common/stage.tcl
load_stage

set_routing_layers -signal $::env(LANE_LAYERS) -clock $::env(LANE_CLOCK_LAYERS)
set routed [expr {![catch {global_route -congestion_report_file $::env(REPORT).regions -allow_congestion}]}]
estimate_parasitics -global_routing

# overflow summed over the crowded regions
set regions 0
set overflow 0
if {[file exists $::env(REPORT).regions]} {
  set file [open $::env(REPORT).regions]
  foreach line [split [read $file] "\n"] {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      incr regions
      incr overflow [expr {$usage - $capacity}]
    }
  }
  close $file
}

set report [open $::env(REPORT) w]
puts $report [format "congestion: global route %s, %d crowded regions, overflow %d tracks, setup %.1f ps, tns %.1f ps" \
  [expr {$routed ? "done" : "failed"}] $regions $overflow [worst_slack -max] [total_negative_slack -max]]
close $report
