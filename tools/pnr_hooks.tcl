# Layout steps that take options of the layout tool's own

# The tree builder trades skew for data slack unless it is bounded, and its slew aim is
# the one that sign-off holds clock pins to. That aim holds at the registers only: a
# distance, where given, bounds each wire of the tree, so that trunk buffers get sharp
# edges too.
proc build_clock_tree {max_skew max_slew cluster_size {distance {}}} {
  set options [list -max_skew $max_skew -max_slew $max_slew -sink_clustering_size $cluster_size]
  if {$distance ne {}} {
    lappend options -distance_between_buffers $distance
  }
  clock_tree_synthesis {*}$options
}

# Hold repair pads only the ends that miss its margin. Left to itself the layout tool
# also pads ends that meet the margin, to keep slack in hand: on the release 1.1 top's
# filled database that put in 4,840 buffers, where this option put in 34 for the same
# worst hold slack (10.2 against 10.1 ps at the fast corner).
proc repair_hold {args} {
  repair_timing -hold -hold_missed_only {*}$args
}
