# Placed timing at the slow corner, in the mode of SIGNOFF_MODE

source flow/common/stage.tcl
load_stage
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout input_pin}
report_checks -path_delay min -group_path_count 5
report_tns
report_wns

# The macros' own paths must keep a margin of their own, so they are reported apart.
set macros [get_cells -filter "ref_name == $::env(MACRO_NAME)" *]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
report_checks -path_delay max -to $macro_inputs -group_path_count 3
report_checks -path_delay max -through $macro_outputs -group_path_count 3
set into [get_property [lindex [find_timing_paths -path_delay max -to $macro_inputs] 0] slack]
set out_of [get_property [lindex [find_timing_paths -path_delay max -through $macro_outputs] 0] slack]

puts [format "timing: mode %-5s setup %7.1f ps, tns %8.1f ps, hold %7.1f ps, into macros %7.1f ps, out of macros %7.1f ps" \
  $::env(SIGNOFF_MODE) [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $into $out_of]
