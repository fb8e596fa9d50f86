# Flat timing of the top with all eight lanes as their routed netlists, one mode and corner a session
#
# Run by sta from the project's root. The environment names the mode (SIGNOFF_MODE), the corner
# (FLAT_CORNER), the libraries (FLAT_LIBS), the netlists (FLAT_TOP_NETLIST, FLAT_LANE_NETLIST),
# the parasitics (FLAT_TOP_SPEF, FLAT_LANE_SPEF) and the file for the figures (FLAT_OUT).

foreach name {SIGNOFF_MODE FLAT_CORNER FLAT_LIBS FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_SPEF FLAT_LANE_SPEF FLAT_OUT} {
  if {![info exists ::env($name)]} {
    puts "flat_timing: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_LANE_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SPEF)] {
  if {![file exists $file]} {
    puts "flat_timing: no $file"
    exit 1
  }
}
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)

# Cells, both levels and their parasitics
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design isu

read_spef $::env(FLAT_TOP_SPEF)
set lanes [get_cells -filter "ref_name == isu_lane" *]
if {[llength $lanes] != 8} {
  puts "flat_timing: [llength $lanes] lanes linked, not 8"
  exit 1
}
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(FLAT_LANE_SPEF)
}

# The SDC as after the tree, so that port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc sdc/isu.sdc
set_propagated_clock [all_clocks]

# Every loaded net must carry parasitics from the two files.
report_parasitic_annotation

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -violators

set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
set result [open $::env(FLAT_OUT) w]
puts $result [format "%s %s setup %.1f tns %.1f hold %.1f" $mode $corner $setup $tns $hold]
close $result
puts [format "flat_timing: mode %s, corner %s: setup %.1f ps (tns %.1f ps), hold %.1f ps" $mode $corner $setup $tns $hold]
if {$setup < 0 || $hold < 0} {
  puts "flat_timing: FAIL"
  exit 1
}
puts "flat_timing: PASS"
