# Top clock trees: clk to the top's registers, its clock gates and the lanes'
# clock pins, and ring_clk to the ring

source flow/common/stage.tcl
load_stage
set_routing_layers -signal $::env(ISU_LAYERS) -clock $::env(ISU_CLOCK_LAYERS)
estimate_parasitics -placement

set_cts_config -buf_list $::env(ISU_CLOCK_BUFFERS) -root_buf $::env(ISU_CLOCK_ROOT)

# The lanes' views carry the clock latency of their port registers, measured in the
# routed lane at each corner, and the tree balances each lane's clock pin plus that
# latency against the top's registers.
# The slew aim holds at the registers only, so each wire of the tree is bounded too.
build_clock_tree $::env(ISU_CLOCK_MAX_SKEW) $::env(ISU_CLOCK_MAX_SLEW) $::env(ISU_CLOCK_CLUSTER) \
  $::env(ISU_CLOCK_WIRE_MAX)

# Long trunk nets route slower than their estimate: a 194 um net that fed three branches
# of the lanes reached 84 ps at its far end against the 60 ps limit. In release 1.1 the
# west column's vertical trunk nets of 106 to 168 um, each a BUFx12f into three or four
# more, reached 60.9 to 66.2 ps at the slow corner on sign-off's extraction. Nets longer
# than the bound are buffered once the tree stands.
repair_clock_nets -max_wire_length $::env(ISU_CLOCK_WIRE_MAX)
detailed_placement
check_placement

# Tree figures
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# Lane clock pins
# Each lane's clock pin, midway between early and late, against the top's mean register
# arrival at each corner. The difference is the latency that the lane's view must carry.
set ::clock_tree_built 1
foreach corner $::env(CORNERS) {
  set mean [mean_clock_arrival clk $corner]
  foreach lane [lsort -dictionary [lmap cell [get_cells -filter "ref_name == isu_lane" *] {get_full_name $cell}]] {
    with_output_to_variable arrival {report_arrival -scene $corner [get_pins $lane/clk]}
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $arrival -> early late]} {
      error "clock_tree: no rising clk arrival at $lane/clk"
    }
    set pin [expr {($early + $late) / 2}]
    puts [format "lane clock: %s %s, clock pin %.1f ps, top registers %.1f ps, %.1f ps between" \
      $corner $lane $pin $mean [expr {$mean - $pin}]]
  }
}

save_stage
