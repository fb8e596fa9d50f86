# Setup slack of the macros' functional paths, on the routed lane's extracted parasitics

source flow/common/stage.tcl
load_stage 1

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(CHECK_SPEF)
read_spef $::env(CHECK_SPEF)

set macros [get_cells -filter "ref_name == $::env(MACRO_NAME)" *]
if {[llength $macros] == 0} {
  error "check_macro_slack: no instance of $::env(MACRO_NAME)"
}
set inputs [get_pins -of_objects $macros -filter "direction == input"]
set outputs [get_pins -of_objects $macros -filter "direction == output"]
set into [find_timing_paths -path_delay max -to $inputs]
set out_of [find_timing_paths -path_delay max -through $outputs]
if {[llength $into] == 0 || [llength $out_of] == 0} {
  error "check_macro_slack: no timed path into or out of the macros"
}
report_checks -path_delay max -to $inputs -digits 1
report_checks -path_delay max -through $outputs -digits 1

set least $::env(MACRO_SLACK_MIN)
set faults 0
foreach {side path} [list into [lindex $into 0] "out of" [lindex $out_of 0]] {
  set slack [get_property $path slack]
  puts [format "macro_slack: mode %s, %s the macros %.1f ps (at least %.1f)" $::env(SIGNOFF_MODE) $side $slack $least]
  if {$slack < $least} {
    incr faults
  }
}
if {$faults} {
  error "check_macro_slack: $faults sides under $least ps"
}
puts "check_macro_slack: pass"
