# Worst slack, TNS and failing endpoints by class of path, with the clock's share of each class's worst path
#
# Run by sta, one mode and corner a session. The environment names the level (TIMING_LEVEL: flat for the
# top with its eight lanes, lane for one lane alone), the mode (SIGNOFF_MODE), the core period in ps
# (CORE_PERIOD), a label for the corner (TIMING_CORNER), the libraries (TIMING_LIBS), the netlists and
# parasitics (TIMING_LANE_NETLIST, TIMING_LANE_SPEF and, when flat, TIMING_TOP_NETLIST, TIMING_TOP_SPEF),
# the CSV file to write (TIMING_OUT) and, if not the level's own, the constraints (TIMING_SDC).

proc fail {message} {
  puts "timing_classes: $message"
  exit 1
}

# Settings
set level flat
if {[info exists ::env(TIMING_LEVEL)]} {
  set level $::env(TIMING_LEVEL)
}
if {$level ni {flat lane}} {
  fail "TIMING_LEVEL must be flat or lane, not $level"
}
set required {SIGNOFF_MODE CORE_PERIOD TIMING_CORNER TIMING_LIBS TIMING_LANE_NETLIST TIMING_LANE_SPEF TIMING_OUT}
if {$level eq "flat"} {
  lappend required TIMING_TOP_NETLIST TIMING_TOP_SPEF
}
foreach name $required {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set root [file dirname [file dirname [file normalize [info script]]]]
if {[info exists ::env(TIMING_SDC)]} {
  set sdc $::env(TIMING_SDC)
} elseif {$level eq "flat"} {
  set sdc $root/sdc/isu.sdc
} else {
  set sdc $root/sdc/isu_lane.sdc
}
set files [concat $::env(TIMING_LIBS) $::env(TIMING_LANE_NETLIST) $::env(TIMING_LANE_SPEF) $sdc]
if {$level eq "flat"} {
  lappend files $::env(TIMING_TOP_NETLIST) $::env(TIMING_TOP_SPEF)
}
foreach file $files {
  if {![file isfile $file]} {
    fail "no $file"
  }
}
set mode $::env(SIGNOFF_MODE)
set corner $::env(TIMING_CORNER)
set started [clock seconds]

# Cells, netlists and parasitics
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TIMING_LANE_NETLIST)
if {$level eq "flat"} {
  read_verilog $::env(TIMING_TOP_NETLIST)
  link_design isu
  set lanes [get_cells -filter "ref_name == isu_lane" *]
  if {[llength $lanes] != 8} {
    fail "[llength $lanes] lanes linked, not 8"
  }
  read_spef $::env(TIMING_TOP_SPEF)
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(TIMING_LANE_SPEF)
  }
  set leaves [get_cells -filter "ref_name != isu_lane" *]
  foreach lane $lanes {
    lappend leaves {*}[get_cells [get_full_name $lane]/*]
  }
} else {
  link_design isu_lane
  read_spef $::env(TIMING_LANE_SPEF)
  set leaves [get_cells *]
}

set loaded [clock seconds]

# A cell that no library holds is linked as an empty box and hides its paths.
set boxes {}
foreach cell $leaves {
  if {[$cell liberty_cell] eq "NULL"} {
    lappend boxes "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $boxes]} {
  fail "[llength $boxes] cells without a library cell, such as [lindex $boxes 0]"
}

# Constraints as after the tree, so that port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# A SPEF of another layout leaves most nets bare.
with_output_to_variable annotation {report_parasitic_annotation}
puts -nonewline $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
  fail "parasitic annotation not reported: $annotation"
}
if {$bare > 0.05 * [llength $leaves]} {
  fail "$bare drivers without parasitics, of [llength $leaves] cells"
}
puts [format "timing_classes: %s %s %s: netlists and parasitics read in %d s, constraints in %d s" $level $mode $corner \
  [expr {$loaded - $started}] [expr {[clock seconds] - $loaded}]]

# Lane pins
# Each leaf pin just inside a lane port: the loads of an input and the driver of an output.
set crossing {}
set lane_names {}
if {$level eq "flat"} {
  foreach lane $lanes {
    set lane_name [get_full_name $lane]
    dict set lane_names $lane_name 1
    foreach pin [get_pins -of_objects $lane] {
      set port [string range [get_full_name $pin] [string length $lane_name/] end]
      set direction [get_property $pin direction]
      set pins [$pin connected_pin_iterator]
      while {[$pins has_next]} {
        set inner [$pins next]
        set name [get_full_name $inner]
        if {![$inner is_leaf] || ![string match "$lane_name/*" $name]} {
          continue
        }
        if {($direction eq "input" && [$inner is_load]) || ($direction eq "output" && [$inner is_driver])} {
          dict set crossing $name [list $lane_name $port $direction]
        }
      }
      $pins finish
    }
  }
  if {![dict size $crossing]} {
    fail "no leaf pin found behind the lane ports"
  }
}

proc level_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  if {$::level eq "lane"} {
    return lane
  }
  set head [lindex [split [get_full_name $pin] /] 0]
  if {[dict exists $::lane_names $head]} {
    return $head
  }
  return top
}

proc on_macro {pin} {
  return [expr {![$pin is_top_level_port] && [get_property [$pin instance] is_memory]}]
}

proc lane_group {port} {
  foreach {pattern group} {
    ctl_sel* ctl_sel  ctl_rd_* ctl_rd  wb_*_tag* {wb tag/valid}  wb_*_valid {wb tag/valid}  wb_*_data* {wb data}
    mbist_fail* mbist_fail  mbist_* mbist  rst_n rst_n  scan_out* scan_out  scan_* scan  opnd_* opnd
  } {
    if {[string match $pattern $port]} {
      return $group
    }
  }
  return ""
}

proc top_input_class {port} {
  foreach {pattern class} {
    pkt* {west in pkt}  wb_* {east in wb}  ring_in_* {ring in}  ring_out_ready {ring in}  scan_in* {scan in}
    rst_n {async in}  ring_rst_n {async in}  mbist_start {async in}
  } {
    if {[string match $pattern $port]} {
      return $class
    }
  }
  return other
}

proc top_output_class {port} {
  foreach {pattern class} {
    pkt*_ready {west out pkt_ready}  opnd_* {east out opnd/slot}  slot_* {east out opnd/slot}
    ring_in_ready {ring out}  ring_out_* {ring out}  mbist_done {bist status out}  mbist_pass {bist status out}
    scan_out* {scan out}
  } {
    if {[string match $pattern $port]} {
      return $class
    }
  }
  return other
}

# Class of a path end, and the lane pin that decided it
# A path that enters a lane is named by the last lane input it passes, one that only leaves a lane by
# the first lane output. The launching clock path also enters the lane, so only the data path counts.
proc classify {end} {
  set path [$end path]
  set start [$path start_path]
  set start_pin [$start pin]
  set end_pin [$end pin]
  set start_level [level_of $start_pin]
  set end_level [level_of $end_pin]

  set entered ""
  set left ""
  if {$::level eq "flat"} {
    set start_name [get_full_name $start_pin]
    set previous ""
    set previous_level ""
    foreach pin [lreverse [$path pins]] {
      set name [get_full_name $pin]
      if {$previous eq ""} {
        if {$name ne $start_name} {
          continue
        }
        set previous $name
        set previous_level [level_of $pin]
        continue
      }
      set pin_level [level_of $pin]
      if {$pin_level ne $previous_level} {
        if {[dict exists $::crossing $name] && [lindex [dict get $::crossing $name] 2] eq "input"} {
          set entered [dict get $::crossing $name]
        }
        if {$left eq "" && [dict exists $::crossing $previous] && [lindex [dict get $::crossing $previous] 2] eq "output"} {
          set left [dict get $::crossing $previous]
        }
      }
      set previous $name
      set previous_level $pin_level
    }
    if {$previous eq ""} {
      fail "startpoint $start_name is not on its own path to [get_full_name $end_pin]"
    }
  }

  if {$entered ne ""} {
    lassign $entered lane port
    set through $lane/$port
    if {$left ne "" || [dict exists $::lane_names $start_level]} {
      return [list "lane to lane" $through]
    }
    set group [lane_group $port]
    return [list [expr {$group eq "" ? "other" : "to lane $group"}] $through]
  }
  if {$left ne ""} {
    lassign $left lane port
    set group [lane_group $port]
    return [list [expr {$group eq "" ? "other" : "from lane $group"}] $lane/$port]
  }

  if {$::level eq "lane"} {
    if {$start_level eq "port"} {
      set group [lane_group [get_full_name $start_pin]]
      return [list [expr {$group eq "" || $end_level eq "port" ? "other" : "to lane $group"}] ""]
    }
    if {$end_level eq "port"} {
      set group [lane_group [get_full_name $end_pin]]
      return [list [expr {$group eq "" ? "other" : "from lane $group"}] ""]
    }
  }
  if {[on_macro $start_pin]} {
    return {"macro read" ""}
  }
  if {[on_macro $end_pin]} {
    return {"macro write" ""}
  }
  if {$start_level eq $end_level && $start_level ni {port top}} {
    return {"lane internal" ""}
  }
  if {$start_level eq "port"} {
    if {$end_level eq "top"} {
      return [list [top_input_class [get_full_name $start_pin]] ""]
    }
    return {other ""}
  }
  if {$end_level eq "port"} {
    if {$start_level eq "top"} {
      return [list [top_output_class [get_full_name $end_pin]] ""]
    }
    return {other ""}
  }
  if {$start_level eq "top" && $end_level eq "top"} {
    set launch [get_property $end startpoint_clock]
    set capture [$end target_clk]
    if {$launch in {"" NULL} || $capture in {"" NULL}} {
      return {other ""}
    }
    set launch [get_name $launch]
    if {$launch ne [get_name $capture]} {
      return {"clock crossing" ""}
    }
    if {$launch eq "ring_clk"} {
      return {"top ring_clk" ""}
    }
    if {[string match u_merger* [get_full_name [$start_pin instance]]]} {
      return {"top merger" ""}
    }
    return {"top internal" ""}
  }
  return {other ""}
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Clock share of a path, read from its report: the launch and capture clock latencies, the CRPR
# credit and the buffers and inverters on the capture clock path. A port's latency is that of the
# register its delay counts from.
proc clock_share {end check} {
  with_output_to_variable text [list sta::report_path_end $end]
  set start_name [get_full_name [[[$end path] start_path] pin]]
  set section launch
  set edge ""
  set previous ""
  set launch ""
  set crpr 0.0
  set arrival ""
  foreach line [split $text \n] {
    if {![regexp {^\s*(-?[0-9.]+)?\s+(-?[0-9.]+)\s+(?:[v^] )?(.*?)\s*$} $line -> delay time what]} {
      continue
    }
    if {[regexp {^clock \S+ \((rise|fall) edge\)$} $what]} {
      set edge $time
    } elseif {$what eq "data arrival time"} {
      set arrival $time
      set section capture
    } elseif {$what eq "data required time"} {
      break
    } elseif {$section eq "launch" && $launch eq "" && $edge ne "" && $previous ne ""} {
      if {$what eq "input external delay" || [string first "$start_name (" $what] == 0} {
        set launch [expr {$previous - $edge}]
      }
    } elseif {$section eq "capture" && $what eq "clock reconvergence pessimism"} {
      set crpr [expr {$check eq "max" ? $delay : -$delay}]
    }
    set previous $time
  }
  if {$arrival eq "" || abs($arrival - [ps [$end data_arrival_time]]) > 0.01} {
    fail "report of the path to [get_full_name [$end pin]] not read:\n$text"
  }

  # A bound that ignores clock latency shows no launch clock and uses no capture clock either.
  set capture [ps [$end target_clk_delay]]
  set levels ""
  set clock_path [$end target_clk_path]
  if {$launch eq "" && [$end is_path_delay]} {
    set capture ""
    set crpr ""
  } elseif {$clock_path ne "NULL"} {
    set cells {}
    foreach pin [$clock_path pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set cell [[$pin instance] liberty_cell]
      if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
        dict set cells [get_full_name [$pin instance]] 1
      }
    }
    set levels [dict size $cells]
  } else {
    set capture ""
  }
  return [list $launch $capture $crpr $levels]
}

set order {
  "lane internal" "macro read" "macro write"
  "to lane ctl_sel" "to lane ctl_rd" "to lane wb tag/valid" "to lane wb data" "to lane mbist" "to lane rst_n" "to lane scan"
  "from lane opnd" "from lane mbist_fail" "from lane scan_out" "lane to lane"
  "top internal" "top merger" "top ring_clk" "clock crossing"
  "west in pkt" "west out pkt_ready" "east in wb" "east out opnd/slot" "ring in" "ring out" "bist status out"
  "scan in" "scan out" "async in" other
}

# Classes of one check
# Every constrained endpoint counts once, in the class of its worst path.
proc classes {check} {
  set worst {}
  foreach end [find_timing_paths -path_delay $check -group_path_count 100000000 -endpoint_path_count 1] {
    set name [get_full_name [$end pin]]
    set slack [ps [$end slack]]
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slack $end]
    }
  }
  set rows {}
  dict for {name entry} $worst {
    lassign $entry slack end
    lassign [classify $end] class through
    if {![dict exists $rows $class]} {
      dict set rows $class [dict create endpoints 0 failing 0 tns 0.0 slack $slack end $end through $through]
    }
    dict set rows $class endpoints [expr {[dict get $rows $class endpoints] + 1}]
    if {$slack < 0} {
      dict set rows $class failing [expr {[dict get $rows $class failing] + 1}]
      dict set rows $class tns [expr {[dict get $rows $class tns] + $slack}]
    }
    if {$slack < [dict get $rows $class slack]} {
      dict set rows $class slack $slack
      dict set rows $class end $end
      dict set rows $class through $through
    }
  }

  set table {}
  set failing 0
  foreach class [concat $::order [lsort [dict keys $rows]]] {
    if {![dict exists $rows $class] || [dict exists $table $class]} {
      continue
    }
    if {$class ni $::order} {
      fail "class $class has no place in the table"
    }
    set row [dict get $rows $class]
    set end [dict get $row end]
    lassign [clock_share $end $check] launch capture crpr levels
    incr failing [dict get $row failing]
    dict set table $class [list [dict get $row endpoints] [dict get $row failing] [dict get $row slack] [dict get $row tns] \
      [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]] [dict get $row through] \
      [ps [$end data_arrival_time]] $launch $capture $crpr $levels]
  }
  if {![dict size $table]} {
    fail "no endpoint classified for $check"
  }
  set violations [sta::endpoint_violation_count $check]
  if {$violations != $failing} {
    fail "$check: $failing failing endpoints classified, $violations found"
  }
  return $table
}

proc number {value} {
  if {$value eq ""} {
    return ""
  }
  return [format %.1f [expr {round($value * 10) / 10.0 + 0.0}]]
}

set design [expr {$level eq "flat" ? "isu" : "isu_lane"}]
set output [open $::env(TIMING_OUT) w]
puts $output [join {design core_period_ps mode corner check class endpoints failing worst_slack_ps tns_ps startpoint endpoint through
  data_arrival_ps launch_latency_ps capture_latency_ps crpr_ps capture_clock_levels} ,]
set heading [format "%-20s %9s %7s %9s %10s %8s %8s %6s %6s" class endpoints failing "wns ps" "tns ps" launch capture crpr levels]
foreach check {max min} {
  set search [clock seconds]
  set table [classes $check]
  puts ""
  puts [format "timing_classes: %s %s %s %s, clk period %.2f ps, %d s" $design $mode $corner \
    [expr {$check eq "max" ? "setup" : "hold"}] [get_property [get_clocks clk] period] [expr {[clock seconds] - $search}]]
  puts $heading
  dict for {class row} $table {
    lassign $row endpoints failing slack tns start end through arrival launch capture crpr levels
    puts [format "%-20s %9d %7d %9.1f %10.1f %8s %8s %6s %6s" $class $endpoints $failing $slack $tns \
      [number $launch] [number $capture] [number $crpr] $levels]
    set fields [list $design $::env(CORE_PERIOD) $mode $corner $check $class $endpoints $failing [number $slack] [number $tns] $start $end $through \
      [number $arrival] [number $launch] [number $capture] [number $crpr] $levels]
    puts $output [join [lmap field $fields {expr {[regexp {[,"]} $field] ? "\"[string map {\" \"\"} $field]\"" : $field}}] ,]
  }
  puts "worst paths:"
  dict for {class row} $table {
    lassign $row endpoints failing slack tns start end through
    puts [format "  %-20s %s -> %s%s" $class $start $end [expr {$through eq "" ? "" : " through $through"}]]
  }
}
close $output
puts "timing_classes: $design $mode $corner done in [expr {[clock seconds] - $started}] s"
