# Clock latency inside the routed lane at the registers of its ports, one corner a session

source flow/common/stage.tcl
load_stage 1

# With both corners loaded, a latency taken at the fast corner can carry the slow
# corner's delays, as the block views do.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "lane_insertion: one corner a session, not $corner"
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(INSERTION_OUT).spef
read_spef $::env(INSERTION_OUT).spef

# Capturing registers of the write-back and control inputs, launching registers of the operands
set pins {}
foreach end [find_timing_paths -from [get_ports {wb_* ctl_*}] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $end endpoint_clock_pin]
  if {$pin ne ""} {
    dict set pins [get_full_name $pin] $pin
  }
}
set capturing [dict size $pins]
foreach end [find_timing_paths -to [get_ports opnd_*] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set register [get_cells -of_objects [get_property $end startpoint]]
  foreach pin [get_pins -of_objects $register -filter "is_register_clock == 1"] {
    dict set pins [get_full_name $pin] $pin
  }
}
if {!$capturing || $capturing == [dict size $pins]} {
  error "lane_insertion: registers missing on one side of the ports at the $corner corner"
}

# Each register's latency is taken midway between early and late, as the port budgets
# take the mean arrival.
set latencies {}
dict for {name pin} $pins {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "lane_insertion: no clock arrival at $name"
  }
  lappend latencies [expr {($early + $late) / 2.0}]
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

# Early and late latency of the register that the lane's budgets count from
set reference ""
foreach pin [all_registers -clock_pins] {
  if {[get_full_name $pin] eq $::env(LANE_REFERENCE)} {
    set reference $pin
  }
}
if {$reference eq ""} {
  error "lane_insertion: no register clock pin $::env(LANE_REFERENCE)"
}
set reference_early [get_property $reference arrival_min_rise]
set reference_late [get_property $reference arrival_max_rise]

set output [open $::env(INSERTION_OUT) w]
puts $output [format "%s %.2f %d %.2f %.2f" $corner $mean [llength $latencies] $reference_early $reference_late]
close $output
puts [format "lane_insertion: %s corner, %d port registers, mean clock latency %.1f ps, from %.1f to %.1f ps; reference %.1f to %.1f ps" \
  $corner [llength $latencies] $mean [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
  $reference_early $reference_late]
