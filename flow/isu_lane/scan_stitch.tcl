# Scan chains stitched by placement, after the first global placement

source flow/common/stage.tcl
load_stage
set block [block]

# scan elements and the pin that takes their scan input
set elements {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    set scan_in_pin [$inst findITerm SI]
  } elseif {[string match DFFASRHQN* $master_name]} {
    set scan_in_pin [[$block findInst [$inst getName]_scan_mux] findITerm B1]
  } else {
    continue
  }
  lassign [$inst getLocation] x y
  lappend elements [list $inst $scan_in_pin [microns $x] [microns $y]]
}

set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set count [llength $elements]
set longest [expr {($count + $chains - 1) / $chains}]
if {$longest > $::env(LANE_SCAN_MAX_LENGTH)} {
  error "scan_stitch: $count flops need chains of $longest, over $::env(LANE_SCAN_MAX_LENGTH)"
}

# Chain k takes the k-th band of flops from the south, runs east through the lower half of
# its band and back west through the upper half, so both its ends lie near the west pins.
set elements [lsort -real -index 3 $elements]
set chain_file [open $::env(STAGE_OUT).chains.new w]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$count / $chains + ($chain < $count % $chains)}]
  set band [lrange $elements $start [expr {$start + $length - 1}]]
  set half [expr {$length / 2}]
  set order [concat \
    [lsort -real -increasing -index 2 [lrange $band 0 [expr {$half - 1}]]] \
    [lsort -real -decreasing -index 2 [lrange $band $half end]]]
  incr start $length

  # A chain must not end on the first stage of a synchroniser.
  set pattern $::env(LANE_SCAN_NO_END)
  if {$pattern ne "" && [string match $pattern [[lindex $order end 0] getName]]} {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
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

  # The RTL ties scan_out low; its tie and port buffer go once the chain drives the port.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  while {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    set inputs [lmap iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {$iterm getNet} else continue
    }]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
  }

  puts $chain_file "chain $chain length $length"
  foreach element $order {
    puts $chain_file "  [[lindex $element 0] getName]"
  }
  puts "scan_stitch: chain $chain has $length flops"
}
close $chain_file

# Timing repair must not fold the scan muxes into the logic before them, where the chain
# checks could no longer trace the chains.
foreach inst [$block getInsts] {
  if {[string match *_scan_mux [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Spare cells
# They come after the chains, so no chain takes a spare flop, and before the netlists, so
# the proof against the RTL sees them.
source flow/common/spares.tcl
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $value}]
place_spares [spare_grid $core_box $::env(LANE_SPARE_GRID)] c [[$block findBTerm clk] getNet] 1

save_stage

# Netlists: the stitched one, and a copy without the scan outputs for the proof against
# the RTL, which ties them low.
set physical_only [list $::env(TAP_CELL)]
write_verilog -remove_cells $physical_only $::env(STAGE_OUT).v.new
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical_only $::env(STAGE_OUT).equiv.v.new
