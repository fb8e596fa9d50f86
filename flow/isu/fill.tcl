# Top fill, checks and the final netlist

source flow/common/stage.tcl
load_stage 1

filler_placement $::env(ISU_FILLERS)
global_connect
check_placement

# Timing on the extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef
foreach corner {slow fast} {
  puts "corner $corner: setup [format %.1f [worst_slack -corner $corner -max]] ps, hold [format %.1f [worst_slack -corner $corner -min]] ps"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage
set physical_only [concat $::env(TAP_CELL) $::env(ISU_FILLERS)]
write_verilog -remove_cells $physical_only $::env(STAGE_OUT).v.new
