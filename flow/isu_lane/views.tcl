# Block views of the routed lane for the top: LEF abstract and a timing model of one corner

source flow/common/stage.tcl
load_stage 1

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name isu_lane_$::env(CORNERS) -cell_name isu_lane $::env(VIEW_LIB).new
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF).new
}
