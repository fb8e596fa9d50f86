# Flat timing of the top with all eight lanes as their routed netlists, one mode and corner a session
#
# Run by sta from the project's root. The environment names the mode (SIGNOFF_MODE), the corner
# (FLAT_CORNER), the libraries (FLAT_LIBS), the netlists (FLAT_TOP_NETLIST, FLAT_LANE_NETLIST),
# the parasitics (FLAT_TOP_SPEF, FLAT_LANE_SPEF), the limit on port register skew in ps
# (FLAT_PORT_SKEW) and the file for the figures (FLAT_OUT).

foreach name {SIGNOFF_MODE FLAT_CORNER FLAT_LIBS FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_SPEF FLAT_LANE_SPEF
  FLAT_PORT_SKEW FLAT_OUT} {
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
puts [format "flat_timing: mode %s, corner %s: setup %.1f ps (tns %.1f ps), hold %.1f ps" $mode $corner $setup $tns $hold]

# Clock arrival at a register's clock pin, midway between early and late, as the port
# budgets take it
proc clock_arrival {pin {edge rise}} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc lane_of {name} {
  if {[regexp {^(u_lane\d+)/} $name -> lane]} {
    return $lane
  }
  return top
}

# Mean arrival that the port budgets count from, for each clock with registers
set means {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set means $name [mean_clock_arrival $name]
  puts [format "flat_timing: %s mean register clock arrival %.1f ps" $name [dict get $means $name]]
}

# Port registers
# Clock gates and the register-file macros are left out: neither is a sink that the tree
# balances.
proc is_sink {pin} {
  set instance [$pin instance]
  return [expr {![get_property $instance is_clock_gate] && ![get_property $instance is_memory]}]
}

# Capturing registers of the inputs that carry a budget. Inputs whose paths are only bounded
# by set_max_delay, such as the asynchronous resets, count from no clock and are left out.
set checked {}
set bounded {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set start [get_full_name [[[$end path] start_path] pin]]
  if {[$end is_path_delay] || ![$end is_check]} {
    dict set bounded $start 1
  } else {
    dict set checked $start 1
  }
}
set budget_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {![dict exists $bounded $name] || [dict exists $checked $name]} {
    lappend budget_inputs $port
  }
}
set registers {}
foreach end [find_timing_paths -from $budget_inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  if {[$end is_path_delay] || ![$end is_check]} {
    continue
  }
  set clock_path [$end target_clk_path]
  if {![is_sink [$clock_path pin]]} {
    continue
  }
  set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
  dict set registers [get_full_name [$clock_path pin]] [list [$clock_path pin] [get_name [$end target_clk]] $edge]
}

# Launching registers of the outputs with a budget, clocked by the clock of that budget
set budget_outputs {}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  if {[$end is_output_delay] && ![$end is_path_delay]} {
    dict lappend budget_outputs [get_name [$end target_clk]] [$end pin]
  }
}
dict for {clock ports} $budget_outputs {
  foreach pin [get_fanin -to [lsort -unique $ports] -startpoints_only -flat] {
    if {[$pin is_top_level_port] || ![is_sink $pin]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
      continue
    }
    dict set registers [get_full_name $pin] [list $pin $clock rise]
  }
}
if {![dict size $registers]} {
  puts "flat_timing: no register on a port path"
  exit 1
}

# Offsets from the mean, the worst by size, and each level's range
set limit $::env(FLAT_PORT_SKEW)
set worst_name ""
set worst_offset 0.0
set over 0
set ranges {}
set rows {}
dict for {name entry} $registers {
  lassign $entry pin clock edge
  set arrival [clock_arrival $pin $edge]
  if {$arrival eq ""} {
    puts "flat_timing: no clock arrival at $name"
    exit 1
  }
  if {$edge eq "fall"} {
    set arrival [expr {$arrival - [get_property [get_clocks $clock] period] / 2.0}]
  }
  set offset [expr {$arrival - [dict get $means $clock]}]
  lappend rows [list $name $clock $arrival $offset]
  if {abs($offset) > $limit} {
    incr over
  }
  if {$worst_name eq "" || abs($offset) > abs($worst_offset)} {
    set worst_name $name
    set worst_offset $offset
    set worst_arrival $arrival
    set worst_clock $clock
  }
  set level [lane_of $name]
  if {[dict exists $ranges $level]} {
    lassign [dict get $ranges $level] low high count
    dict set ranges $level [list [expr {min($low, $offset)}] [expr {max($high, $offset)}] [incr count]]
  } else {
    dict set ranges $level [list $offset $offset 1]
  }
}
foreach level [lsort -dictionary [dict keys $ranges]] {
  lassign [dict get $ranges $level] low high count
  puts [format "flat_timing: port registers of %s: %d, %+.1f to %+.1f ps from the mean" $level $count $low $high]
}
set skew_file [open [file rootname $::env(FLAT_OUT)].port_registers.txt w]
puts $skew_file "# scripts/flat_timing.tcl, mode $mode, corner $corner: register clock arrival_ps offset_ps, by offset"
foreach row [lsort -real -index 3 $rows] {
  puts $skew_file [format "%s %s %.1f %+.1f" {*}$row]
}
close $skew_file
set skew_line [format "port register skew %.1f ps at %s (%s at %.1f ps, mean %.1f ps), %d of %d over %.1f ps" \
  $worst_offset $worst_name $worst_clock $worst_arrival [dict get $means $worst_clock] $over [llength $rows] $limit]
puts "flat_timing: $skew_line"

# Lane clocks
# Each lane's clock pin, taken at the first cell behind it, and the mean of its registers,
# which its own port budgets count from.
set level_arrivals {}
foreach pin [all_registers -clock_pins] {
  if {![is_sink $pin]} {
    continue
  }
  set level [lane_of [get_full_name $pin]]
  if {$level eq "top" && [get_name [lindex [get_property $pin clocks] 0]] ne "clk"} {
    continue
  }
  set arrival [clock_arrival $pin]
  if {$arrival ne ""} {
    dict lappend level_arrivals $level $arrival
  }
}
proc inner_loads {lane pin} {
  set loads {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_load] && [string match "$lane/*" [get_full_name $other]]} {
      lappend loads $other
    }
  }
  $pins finish
  return $loads
}
set arrivals [dict get $level_arrivals top]
puts [format "flat_timing: top clk registers %.1f ps" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
set lane_means {}
foreach lane [lsort -dictionary [dict keys $level_arrivals]] {
  if {$lane eq "top"} {
    continue
  }
  set arrivals [dict get $level_arrivals $lane]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set lane_means $lane $mean
  set clock_pin [clock_arrival [lindex [inner_loads $lane [get_pins $lane/clk]] 0]]
  lassign [dict get $ranges $lane] low high
  puts [format "flat_timing: %s clock pin %.1f ps, registers %.1f ps, port registers %+.1f to %+.1f ps from the mean" \
    $lane $clock_pin $mean $low $high]
}

# Lane input arrivals
# The earliest arrival at each lane input, taken at the cells behind it, from the lane's own
# mean register arrival, as the lane's constraints count their -min input delays.
set groups {
  west {ctl_* mbist_* rst_n}
  data {wb_*_data*}
  tags {wb_*_valid wb_*_tag*}
  scan {scan_in*}
  test {test_mode scan_en}
}
set inputs_file [open [file rootname $::env(FLAT_OUT)].lane_inputs.txt w]
puts $inputs_file "# scripts/flat_timing.tcl, mode $mode, corner $corner: lane pin group earliest_ps from_lane_mean_ps"
set earliest {}
foreach lane [lsort -dictionary [dict keys $lane_means]] {
  foreach pin [get_pins $lane/*] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set port [get_property $pin lib_pin_name]
    set group ""
    foreach {name patterns} $groups {
      foreach pattern $patterns {
        if {[string match $pattern $port]} {
          set group $name
        }
      }
    }
    if {$group eq ""} {
      continue
    }
    set first ""
    foreach load [inner_loads $lane $pin] {
      foreach edge {rise fall} {
        set arrival [get_property $load arrival_min_$edge]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6 && ($first eq "" || $arrival < $first)} {
          set first $arrival
        }
      }
    }
    if {$first eq ""} {
      continue
    }
    set offset [expr {$first - [dict get $lane_means $lane]}]
    puts $inputs_file [format "%s %s %s %.1f %+.1f" $lane $port $group $first $offset]
    foreach key [list "$group all" "$group $lane"] {
      if {![dict exists $earliest $key] || $offset < [lindex [dict get $earliest $key] 0]} {
        dict set earliest $key [list $offset "$lane/$port"]
      }
    }
  }
}
close $inputs_file
foreach {group patterns} $groups {
  if {![dict exists $earliest "$group all"]} {
    puts "flat_timing: lane inputs $group: no timed arrival"
    continue
  }
  set by_lane {}
  foreach lane [lsort -dictionary [dict keys $lane_means]] {
    if {[dict exists $earliest "$group $lane"]} {
      lappend by_lane [format "%s %+.1f" [string range $lane 2 end] [lindex [dict get $earliest "$group $lane"] 0]]
    }
  }
  puts [format "flat_timing: lane inputs %s: earliest %+.1f ps at %s; %s" $group \
    {*}[dict get $earliest "$group all"] [join $by_lane ", "]]
}

set result [open $::env(FLAT_OUT) w]
puts $result "# scripts/flat_timing.tcl"
puts $result [format "%s %s setup %.1f tns %.1f hold %.1f skew %.1f" $mode $corner $setup $tns $hold $worst_offset]
close $result
if {$setup < 0 || $hold < 0 || $over} {
  puts "flat_timing: FAIL"
  exit 1
}
puts "flat_timing: PASS"
