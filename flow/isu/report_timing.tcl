# Top timing of a stage in the mode of SIGNOFF_MODE, at the slow and fast corners

source flow/common/stage.tcl
set late [expr {$::env(ISU_TREE_BUILT) && [late_constraints]}]
load_stage $::env(ISU_TREE_BUILT) [expr {!$late}]

switch $::env(ISU_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  extracted {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(STAGE_IN).$::env(SIGNOFF_MODE).spef
    read_spef $::env(STAGE_IN).$::env(SIGNOFF_MODE).spef
  }
}
if {$late} {
  read_constraints 1
}

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_clock_skew

foreach corner {slow fast} {
  puts [format "timing: mode %-5s corner %-4s setup %7.1f ps, tns %9.1f ps, hold %7.1f ps" \
    $::env(SIGNOFF_MODE) $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min]]
}
