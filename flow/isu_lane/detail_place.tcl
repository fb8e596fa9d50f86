# Detailed placement

source flow/common/stage.tcl
load_stage

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage
