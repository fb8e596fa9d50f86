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

# Setup and hold repaired in one call. A setup repair alone is taken back whole when it
# costs any hold slack (RSZ-9930): on the global route of a 1105.92 MHz top that threw away
# a repair from -207.6 to -15.2 ps for 0.7 ps of hold, and the same call after a hold repair
# threw away one that reached +4.5 ps. Together they closed setup to +0.5 ps.
proc repair_setup_and_hold {args} {
  repair_timing -hold_missed_only {*}$args
}
