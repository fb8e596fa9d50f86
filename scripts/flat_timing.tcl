# Flat timing of the top with all eight lanes as their routed netlists, one mode and corner a session
#
# Run by sta from the project's root. The environment names the mode (SIGNOFF_MODE), the corner
# (FLAT_CORNER), the libraries (FLAT_LIBS), the netlists (FLAT_TOP_NETLIST, FLAT_LANE_NETLIST),
# the parasitics (FLAT_TOP_SPEF, FLAT_LANE_SPEF), the limit on port register skew in ps
# (FLAT_PORT_SKEW), the lane's constraints as its sign-off read them in this mode and corner
# (FLAT_LANE_SDC), the lane pins that the top leaves untimed in this mode (FLAT_UNTIMED) and the
# file for the figures (FLAT_OUT).

foreach name {SIGNOFF_MODE FLAT_CORNER FLAT_LIBS FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_SPEF FLAT_LANE_SPEF
  FLAT_PORT_SKEW FLAT_LANE_SDC FLAT_UNTIMED FLAT_OUT} {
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
puts [format "flat_timing: top clk registers %.1f ps, %d registers" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
  [llength $arrivals]]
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

# Lane budgets
# The top must keep each lane's own port budgets, as the lane's sign-off read them in this mode
# and corner: every input delivered no earlier than its -min and no later than its -max input
# delay, and every output taken no later than its -max and held no longer than its -min output
# delay allows. Each delay counts from the clock at the lane's reference register, early for a
# launch at an input and for a capture at an output's setup, late otherwise, as static timing
# takes them.
set budget_file $::env(FLAT_LANE_SDC)
set untimed_allowed $::env(FLAT_UNTIMED)
if {![file exists $budget_file]} {
  puts "flat_timing: no $budget_file"
  exit 1
}
set budgets {}
set reference ""
set channel [open $budget_file]
while {[gets $channel line] >= 0} {
  if {![string match "set_*put_delay *" $line]} {
    continue
  }
  if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{clk\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$} \
    $line -> direction value bound pin port]} {
    puts "flat_timing: unread budget in $budget_file: $line"
    exit 1
  }
  if {$reference ne "" && $pin ne $reference} {
    puts "flat_timing: budgets in $budget_file count from $reference and $pin"
    exit 1
  }
  set reference $pin
  dict set budgets $port direction $direction
  dict set budgets $port $bound [expr {$value * 1000.0}]
}
close $channel
if {![dict size $budgets]} {
  puts "flat_timing: no budget in $budget_file"
  exit 1
}

proc edge_values {pin property} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  return $values
}

proc lane_driver {lane pin} {
  set pins [$pin connected_pin_iterator]
  set driver ""
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_driver] && [string match "$lane/*" [get_full_name $other]]} {
      set driver $other
    }
  }
  $pins finish
  return $driver
}

set period [get_property [get_clocks clk] period]
set setup_margin 30.0
set hold_margin 8.0
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] $pin
}
set budget_rows {}
set budget_misses 0
set untimed {}
set constant 0
set untimed_idle 0
set checked_pins 0
set worst {}
foreach lane [lsort -dictionary [lmap cell $lanes {get_full_name $cell}]] {
  if {![dict exists $clock_pins $lane/$reference]} {
    puts "flat_timing: no reference register $lane/$reference"
    exit 1
  }
  set reference_pin [dict get $clock_pins $lane/$reference]
  set reference_early [get_property $reference_pin arrival_min_rise]
  set reference_late [get_property $reference_pin arrival_max_rise]
  dict for {port entry} $budgets {
    set pin [get_pins -quiet $lane/$port]
    if {$pin eq ""} {
      puts "flat_timing: no pin $lane/$port"
      exit 1
    }
    set direction [dict get $entry direction]
    if {$direction eq "input"} {
      set early {}
      set late {}
      foreach load [inner_loads $lane $pin] {
        lappend early {*}[edge_values $load arrival_min]
        lappend late {*}[edge_values $load arrival_max]
      }
    } else {
      # The top's share of an output, from the required times at the lane's driver
      set driver [lane_driver $lane $pin]
      set early {}
      set late {}
      if {$driver ne ""} {
        foreach edge {rise fall} {
          set arrival [get_property $driver arrival_max_$edge]
          set slack [get_property $driver slack_max_$edge]
          if {[string is double -strict $arrival] && [string is double -strict $slack] && abs($slack) < 1e6} {
            lappend late [expr {$reference_early + $period - $setup_margin - ($arrival + $slack)}]
          }
          set arrival [get_property $driver arrival_min_$edge]
          set slack [get_property $driver slack_min_$edge]
          if {[string is double -strict $arrival] && [string is double -strict $slack] && abs($slack) < 1e6} {
            lappend early [expr {$reference_late + $hold_margin - ($arrival - $slack)}]
          }
        }
      }
    }
    if {![llength $early] || ![llength $late]} {
      set values {}
      foreach inner [concat [inner_loads $lane $pin] [lane_driver $lane $pin]] {
        lappend values [sta::pin_sim_logic_value $inner]
      }
      if {[llength $values] && [llength [lsearch -all -not -regexp $values {^[01]$}]] == 0} {
        incr constant
        continue
      }
      set allowed 0
      foreach pattern $untimed_allowed {
        if {[string match $pattern $port]} {
          set allowed 1
        }
      }
      if {$allowed} {
        incr untimed_idle
      } else {
        lappend untimed "$lane/$port"
      }
      continue
    }
    incr checked_pins
    if {$direction eq "input"} {
      set earliest [expr {[tcl::mathfunc::min {*}$early] - $reference_early}]
      set latest [expr {[tcl::mathfunc::max {*}$late] - $reference_late}]
    } else {
      set earliest [tcl::mathfunc::min {*}$early]
      set latest [tcl::mathfunc::max {*}$late]
    }
    set low [dict get $entry min]
    set high [dict get $entry max]
    set miss [expr {$earliest < $low - 0.05 || $latest > $high + 0.05}]
    incr budget_misses $miss
    lappend budget_rows [format "%s %s %s %.1f %.1f %.1f %.1f %s" $lane $port $direction $earliest $low $latest $high \
      [expr {$miss ? "MISS" : "ok"}]]
    regsub {\[\d+\]$} $port {} group
    foreach {key value gap} [list "$group min" $earliest [expr {$earliest - $low}] "$group max" $latest [expr {$high - $latest}]] {
      if {![dict exists $worst $key] || $gap < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $gap $value "$lane/$port"]
      }
    }
  }
}
set rows_file [open [file rootname $::env(FLAT_OUT)].lane_budgets.txt w]
puts $rows_file "# scripts/flat_timing.tcl, mode $mode, corner $corner: lane port direction earliest_ps min_ps latest_ps max_ps"
puts $rows_file "# inputs: arrival from the clock at [lindex $reference 0]; outputs: the top's share of the cycle"
foreach row $budget_rows {
  puts $rows_file $row
}
close $rows_file
foreach key [lsort -dictionary [dict keys $worst]] {
  lassign [dict get $worst $key] gap value where
  lassign $key group bound
  puts [format "flat_timing: lane budget %s %s: %+.1f ps at %s, %s %.1f ps" $group $bound $value $where \
    [expr {$gap < -0.05 ? "short by" : "margin"}] [expr {abs($gap)}]]
}
puts [format "flat_timing: lane budgets: %d pins of %d lanes checked, %d missed, %d held constant, %d idle in this mode, %d untimed" \
  $checked_pins [llength $lanes] $budget_misses $constant $untimed_idle [llength $untimed]]
foreach name [lrange $untimed 0 9] {
  puts "flat_timing: untimed lane pin $name"
}

set result [open $::env(FLAT_OUT) w]
puts $result "# scripts/flat_timing.tcl"
puts $result [format "%s %s setup %.1f tns %.1f hold %.1f skew %.1f budget_misses %d" $mode $corner $setup $tns $hold \
  $worst_offset $budget_misses]
close $result
if {$setup < 0 || $hold < 0 || $over || $budget_misses || [llength $untimed]} {
  puts "flat_timing: FAIL"
  exit 1
}
puts "flat_timing: PASS"
