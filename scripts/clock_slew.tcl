# Slew at every pin of the top's clock network on the routed layout, one mode and corner a session
#
# Run by sta from the project's root, with SIGNOFF_MODE, SLEW_CORNER, SLEW_LIBS, SLEW_NETLIST,
# SLEW_SPEF and SLEW_OUT in the environment. The limit is the SDC's set_max_transition -clock_path;
# SLEW_SDC may name another SDC than the top's.

foreach name {SIGNOFF_MODE SLEW_CORNER SLEW_LIBS SLEW_NETLIST SLEW_SPEF SLEW_OUT} {
  if {![info exists ::env($name)]} {
    puts "clock_slew: $name is not set"
    exit 1
  }
}

# The limit as the SDC states it
set sdc_file sdc/isu.sdc
if {[info exists ::env(SLEW_SDC)]} {
  set sdc_file $::env(SLEW_SDC)
}
set sdc [read [open $sdc_file]]
if {![regexp -line {^\s*set_max_transition\s+([\d.]+)\s+-clock_path} $sdc -> limit]} {
  puts "clock_slew: $sdc_file sets no slew limit on clock paths"
  exit 1
}

foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLEW_NETLIST)
link_design isu
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Every pin that a clock reaches: tree buffers, clock gates, register and lane clock pins
set pins 0
set worst 0.0
set worst_pin ""
set over {}
foreach pin [get_pins -hierarchical *] {
  if {![llength [get_property $pin clocks]]} continue
  incr pins
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    lappend over [format "%s %.1f" [get_full_name $pin] $slew]
  }
}
if {$pins == 0} {
  puts "clock_slew: no clock pins found"
  exit 1
}

set result [open $::env(SLEW_OUT) w]
puts $result [format "%s %s pins %d worst %.1f at %s limit %s over %d" $::env(SIGNOFF_MODE) $::env(SLEW_CORNER) \
  $pins $worst $worst_pin $limit [llength $over]]
close $result
foreach line [lrange $over 0 19] {
  puts "clock_slew: over the limit: $line ps"
}
puts [format "clock_slew: mode %s, corner %s: %d clock pins, worst %.1f ps at %s (limit %s ps)" \
  $::env(SIGNOFF_MODE) $::env(SLEW_CORNER) $pins $worst $worst_pin $limit]
if {[llength $over]} {
  puts "clock_slew: FAIL, [llength $over] pins over"
  exit 1
}
puts "clock_slew: PASS"
