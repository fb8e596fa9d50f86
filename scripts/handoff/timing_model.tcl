# Timing model of the routed top at one corner, from the signed-off layout and its parasitics

source flow/common/stage.tcl
read_views
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name isu_$::env(CORNERS) -cell_name isu $::env(HANDOFF_LIB).new
