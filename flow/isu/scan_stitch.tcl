# Top scan chains stitched by placement, one set for each clock

source flow/common/stage.tcl
load_stage
set block [block]

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan_stitch: no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Net that a scan input feeds, after its port buffer. The port buffering of
# global placement skips the top's own scan inputs, which have no load until
# now, so they get their buffer here, placed at the pin.
proc port_side_net {port} {
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set out [$inst findITerm Y]
      if {[$out getNet] eq "NULL"} {
        $out connect [odb::dbNet_create [block] [$inst getName]_out]
      }
      return [$out getNet]
    }
  }
  set master [[[block] getDb] findMaster $::env(ISU_PORT_BUFFER)]
  set name [string map {[ _ ] ""} [$port getName]]_buffer
  set buffer [odb::dbInst_create [block] $master $name]
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create [block] ${name}_out]
  [$buffer findITerm Y] connect $out
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] - [dbu 2.0]}]
  $buffer setPlacementStatus PLACED
  return $out
}

# The clock gate ahead of a clock pin, or an empty name where none is
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A net left without loads goes, with its driver and whatever fed only that driver.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads]} {
      return
    }
    set driver [driver_of $net]
    set inputs {}
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set inputs [lmap iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {$iterm getNet} else continue
      }]
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
  }
}

# Scan elements by clock
set elements [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    set scan_in_pin [$inst findITerm SI]
  } elseif {[string match DFFASRHQN* $master_name]} {
    set scan_in_pin [[$block findInst [$inst getName]_scan_mux] findITerm B1]
  } else {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set gate [clock_gate_of [$inst findITerm CLK]]
  dict lappend elements $clock [list $inst $scan_in_pin [microns $x] [microns $y] $gate]
}
foreach clock [dict keys $elements] {
  if {$clock ni $::env(ISU_SCAN_CLOCKS)} {
    error "scan_stitch: flops on $clock, which has no chains"
  }
}

# Each clock's chains take the ports that follow the lanes' own, in the order of
# ISU_SCAN_CLOCKS, with ISU_SCAN_CHAINS chains each.
set chain_file [open $::env(STAGE_OUT).chains.new w]
set port $::env(ISU_SCAN_FIRST_PORT)
foreach clock $::env(ISU_SCAN_CLOCKS) chains $::env(ISU_SCAN_CHAINS) {
  set flops [lsort -real -index 3 [dict get $elements $clock]]
  set count [llength $flops]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$count / $chains + ($chain < $count % $chains)}]
    if {$length > $::env(ISU_SCAN_MAX_LENGTH)} {
      error "scan_stitch: $clock chain $chain would hold $length flops"
    }

    # A band of flops from the south. Within it the flops behind each clock gate
    # follow each other, east through their lower half and back west through their
    # upper half, so that neighbours in the chain share their clock's path down to the
    # gate and mostly a leaf of the tree. Mixed, the threads' queues, whose gates part
    # near the root, kept 11.7 ps of common clock path and their scan inputs took
    # 2,536 hold buffers in release 1.1.
    set band [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set groups [dict create]
    foreach element $band {
      dict lappend groups [lindex $element 4] $element
    }
    set order {}
    foreach gate [lsort [dict keys $groups]] {
      set members [lsort -real -index 3 [dict get $groups $gate]]
      set half [expr {[llength $members] / 2}]
      lappend order {*}[lsort -real -increasing -index 2 [lrange $members 0 [expr {$half - 1}]]] \
        {*}[lsort -real -decreasing -index 2 [lrange $members $half end]]
    }

    # The first stage of a synchroniser may feed only its second stage, so no
    # chain ends on one: the last flop that is none changes places with the end.
    # Two such stages can stand last together (the core reset's and the BIST
    # start's, which lie side by side).
    set last [expr {[llength $order] - 1}]
    set swap $last
    while {$swap >= 0 && [string match $::env(ISU_SCAN_NO_END) [[lindex $order $swap 0] getName]]} {
      incr swap -1
    }
    if {$swap >= 0 && $swap != $last} {
      set end [lindex $order $last]
      lset order $last [lindex $order $swap]
      lset order $swap $end
    }

    set previous [port_side_net [$block findBTerm "scan_in\[$port\]"]]
    foreach element $order {
      lassign $element inst scan_in_pin
      $scan_in_pin connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan_q]
        $output connect $previous
      }
    }

    # The RTL ties the top's scan outputs low. The port buffer now takes the
    # chain, and the tie goes.
    set output_port [$block findBTerm "scan_out\[$port\]"]
    set port_net [$output_port getNet]
    set buffer_output [driver_of $port_net]
    if {$buffer_output ne "NULL" && [string match BUF* [[[$buffer_output getInst] getMaster] getName]]} {
      set sink [[$buffer_output getInst] findITerm A]
    } else {
      set sink NULL
    }
    if {$sink ne "NULL"} {
      set tied [$sink getNet]
      $sink disconnect
      $sink connect $previous
    } else {
      set tied $port_net
      $output_port disconnect
      $output_port connect $previous
    }
    remove_unloaded $tied

    # Repair may rebuild a scan multiplexer into other gates, which no chain
    # trace can follow, so the multiplexers keep their cells from here on.
    foreach element $order {
      set mux [$block findInst "[[lindex $element 0] getName]_scan_mux"]
      if {$mux ne "NULL"} {
        $mux setDoNotTouch 1
      }
    }

    puts $chain_file "chain $port clock $clock length $length"
    foreach element $order {
      puts $chain_file "  [[lindex $element 0] getName]"
    }
    puts "scan_stitch: chain $port on $clock has $length flops"
    incr port
  }
}
close $chain_file

if {$port != [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]} {
  error "scan_stitch: chains end at port $port, not at the last scan port"
}

# Spare cells
# They come after the chains, so no chain takes a spare flop. The east strip has no
# register and no clock branch, so its clusters hold gates alone: a flop there would pull
# a branch of the tree 135 um east of the west column's, along a strip that the east
# port buffers already fill to 61%.
source flow/common/spares.tcl
source $::env(ISU_OUTLINE)
set clock_net [[$block findBTerm clk] getNet]
place_spares [spare_grid $west_column $::env(ISU_SPARE_WEST)] w $clock_net 1
place_spares [spare_grid $east_strip $::env(ISU_SPARE_EAST)] e $clock_net 0

save_stage

# Netlists: the stitched one, and a copy without the scan outputs for the proof
# against the RTL, which ties them low.
set physical_only [list $::env(TAP_CELL)]
write_verilog -remove_cells $physical_only $::env(STAGE_OUT).v.new
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical_only $::env(STAGE_OUT).equiv.v.new
