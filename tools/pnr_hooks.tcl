# Layout steps that take options of the layout tool's own

# The tree builder trades skew for data slack unless it is bounded, and its slew aim is
# the one that sign-off holds clock pins to.
proc build_clock_tree {max_skew max_slew cluster_size} {
  clock_tree_synthesis -max_skew $max_skew -max_slew $max_slew -sink_clustering_size $cluster_size
}
