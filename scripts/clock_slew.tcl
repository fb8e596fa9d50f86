# Slew at every pin of the clock network of both levels on the routed layout, one mode and
# corner a session
#
# Run by sta from the project's root, with SIGNOFF_MODE, SLEW_CORNER, SLEW_LIBS, SLEW_NETLIST,
# SLEW_SPEF, SLEW_LANE_NETLIST, SLEW_LANE_SPEF and SLEW_OUT in the environment. The eight
# lanes are linked from their routed netlist with their own parasitics, as flat timing loads
# them. The limit is the SDC's set_max_transition -clock_path; SLEW_SDC may name another SDC
# than the top's.

foreach name {SIGNOFF_MODE SLEW_CORNER SLEW_LIBS SLEW_NETLIST SLEW_SPEF SLEW_LANE_NETLIST SLEW_LANE_SPEF SLEW_OUT} {
  if {![info exists ::env($name)]} {
    puts "clock_slew: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(SLEW_LIBS) $::env(SLEW_NETLIST) $::env(SLEW_SPEF) $::env(SLEW_LANE_NETLIST) $::env(SLEW_LANE_SPEF)] {
  if {![file exists $file]} {
    puts "clock_slew: no $file"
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
read_verilog $::env(SLEW_LANE_NETLIST)
read_verilog $::env(SLEW_NETLIST)
link_design isu
read_spef $::env(SLEW_SPEF)
set lanes [get_cells -filter "ref_name == isu_lane" *]
if {[llength $lanes] != 8} {
  puts "clock_slew: [llength $lanes] lanes linked, not 8"
  exit 1
}
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(SLEW_LANE_SPEF)
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Every pin that a clock reaches in either level: tree buffers, clock gates, register and
# macro clock pins
set pins 0
set lane_pins 0
set worst 0.0
set worst_pin ""
set over {}
foreach pin [get_pins -hierarchical *] {
  if {![llength [get_property $pin clocks]]} continue
  incr pins
  if {[regexp {^u_lane\d+/} [get_full_name $pin]]} {
    incr lane_pins
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    lappend over [format "%s %.1f" [get_full_name $pin] $slew]
  }
}
if {$pins == 0 || $lane_pins == 0} {
  puts "clock_slew: $pins clock pins found, $lane_pins of them in the lanes"
  exit 1
}

set result [open $::env(SLEW_OUT) w]
puts $result [format "%s %s pins %d lane %d worst %.1f at %s limit %s over %d" $::env(SIGNOFF_MODE) \
  $::env(SLEW_CORNER) $pins $lane_pins $worst $worst_pin $limit [llength $over]]
close $result
foreach line [lrange $over 0 19] {
  puts "clock_slew: over the limit: $line ps"
}
puts [format "clock_slew: mode %s, corner %s: %d clock pins, %d of them in the lanes, worst %.1f ps at %s (limit %s ps)" \
  $::env(SIGNOFF_MODE) $::env(SLEW_CORNER) $pins $lane_pins $worst $worst_pin $limit]
if {[llength $over]} {
  puts "clock_slew: FAIL, [llength $over] pins over"
  exit 1
}
puts "clock_slew: PASS"
