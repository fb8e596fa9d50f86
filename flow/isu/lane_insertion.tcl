# Clock latency inside the routed lane, at the registers of its ports

source flow/common/stage.tcl
load_stage 1
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(INSERTION_OUT).spef
read_spef $::env(INSERTION_OUT).spef

# Latency of the capturing register of a path from an input, or of the launching
# register of a path to an output, as the path report gives it
proc register_latency {report side} {
  set latencies {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*([-\d.]+)\s+[-\d.]+\s+clock network delay \(propagated\)} $line -> latency]} {
      lappend latencies $latency
    }
  }
  return [lindex $latencies [expr {$side eq "from" ? 1 : 0}]]
}

set output [open $::env(INSERTION_OUT) w]
foreach corner {slow fast} {
  set latencies {}
  foreach {side pattern} {to opnd_* from wb_* from ctl_*} {
    foreach port [get_ports $pattern] {
      with_output_to_variable report {report_checks -corner $corner -path_delay max -$side $port}
      set latency [register_latency $report $side]
      if {$latency ne ""} {
        lappend latencies $latency
      }
    }
  }
  if {![llength $latencies]} {
    error "lane_insertion: no register paths at the ports at the $corner corner"
  }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts $output [format "%s %.2f %d" $corner $mean [llength $latencies]]
  puts [format "lane_insertion: %s corner, %d port registers, mean clock latency %.1f ps" $corner [llength $latencies] $mean]
}
close $output
