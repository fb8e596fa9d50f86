# Block views of the lane for the top: LEF abstract and a timing model of one corner

source flow/common/stage.tcl
load_stage
estimate_parasitics -placement

write_timing_model -library_name isu_lane_$::env(VIEW_CORNER) -cell_name isu_lane $::env(VIEW_LIB).new
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF).new
}
