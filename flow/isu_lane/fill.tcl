# Filler cells in every gap of the rows

source flow/common/stage.tcl
load_stage 1

filler_placement $::env(LANE_FILL_CELLS)
global_connect
check_placement -verbose

save_stage
