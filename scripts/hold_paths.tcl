# Worst hold path through every hold buffer of a routed level, for scripts/hold_groups.py
#
# Run by openroad from the project's root, with HOLD_LIBS (a Tcl file that sets libs),
# HOLD_ODB, HOLD_SPEF, HOLD_SDC, SIGNOFF_MODE and HOLD_OUT (a folder) in the environment.

foreach name {HOLD_LIBS HOLD_ODB HOLD_SPEF HOLD_SDC SIGNOFF_MODE HOLD_OUT} {
  if {![info exists ::env($name)]} {
    puts "hold_paths: $name is not set"
    exit 1
  }
}
source $::env(HOLD_LIBS)
foreach file [concat $libs $::env(HOLD_ODB) $::env(HOLD_SPEF) $::env(HOLD_SDC)] {
  if {![file exists $file]} {
    puts "hold_paths: no $file"
    exit 1
  }
}
set out $::env(HOLD_OUT)
file mkdir $out

suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(HOLD_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(HOLD_SPEF)] 1]
read_spef $::env(HOLD_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
report_parasitic_annotation
puts [format "hold_paths: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Worst hold path of every endpoint
report_checks -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -format json > $out/endpoints.json

# Hold buffers on none of those paths, each timed through its own output
set covered {}
foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
  foreach pin [[$end path] pins] {
    set name [get_full_name [$pin instance]]
    if {[string match hold* $name]} {
      dict set covered $name 1
    }
  }
}
set buffers [lsort -dictionary [lmap cell [get_cells hold*] {get_full_name $cell}]]
set through $out/through.json
# Written even when no buffer needs it, so that an empty file means none did.
close [open $through w]
set missing 0
foreach buffer $buffers {
  if {[dict exists $covered $buffer]} {
    continue
  }
  incr missing
  report_checks -path_delay min -through [get_pins $buffer/Y] -format json >> $through
}
puts "hold_paths: [llength $buffers] hold buffers, [expr {[llength $buffers] - $missing}] on an endpoint's worst path, $missing timed through their output"

# Clock arrival at every register and macro clock pin, early and late, rising edge
set clocks [open $out/clock_pins.txt w]
foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[string is double -strict $early] && [string is double -strict $late] && abs($early) < 1e6} {
    puts $clocks [format "%s %s %.2f %.2f" [get_full_name $pin] [get_property [$pin instance] ref_name] $early $late]
  }
}
close $clocks
