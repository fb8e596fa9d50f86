# Top threshold-voltage recovery: SLVT cells with slack to spare go back to LVT

source flow/common/stage.tcl
load_stage 1 [expr {![late_constraints]}]
set_routing_layers -signal $::env(ISU_LAYERS) -clock $::env(ISU_CLOCK_LAYERS)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_OUT).spef.new
read_spef $::env(STAGE_OUT).spef.new
if {[late_constraints]} {
  read_constraints 1
}

# Cells counted as the SLVT check counts them: every instance but taps, fill and the lanes
proc slvt_share {} {
  set slvt 0
  set cells 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

proc worst_output_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

lassign [slvt_share] slvt cells
set target [expr {int(floor($::env(ISU_SLVT_TARGET) / 100.0 * $cells))}]
puts [format "vt: before, %d of %d cells SLVT (%.1f%%), target %d, setup %.1f ps, hold %.1f ps" $slvt $cells \
  [expr {100.0 * $slvt / $cells}] $target [worst_slack -corner slow -max] [worst_slack -corner fast -min]]

# A swap keeps the cell's footprint and pins, so the routing stands. Each round takes the
# SLVT cells whose worst path has more slack than its threshold, the most first, at most
# a batch of them, and times again, so that swaps along one path cannot add up unseen.
# Clock buffers, spares and cells held by dont_touch stay.
foreach threshold $::env(ISU_VT_THRESHOLDS) {
  lassign [slvt_share] slvt cells
  if {$slvt <= $target} {
    break
  }
  set candidates {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match *_SL $master] || [string match clkbuf* $name] || [string match $::env(SPARE_PREFIX)* $name] ||
        [$inst isDoNotTouch]} {
      continue
    }
    set lvt [[ord::get_db] findMaster [regsub {_SL$} $master {_L}]]
    if {$lvt eq "NULL"} {
      continue
    }
    set slack [worst_output_slack $inst]
    if {$slack ne "" && $slack > $threshold} {
      lappend candidates [list $slack $inst $lvt]
    }
  }
  set batch [expr {min($slvt - $target, $::env(ISU_VT_BATCH))}]
  foreach candidate [lrange [lsort -real -decreasing -index 0 $candidates] 0 [expr {$batch - 1}]] {
    lassign $candidate slack inst lvt
    $inst swapMaster $lvt
  }
  puts [format "vt: threshold %s ps, %d candidates, %d swapped, setup %.1f ps, hold %.1f ps" $threshold \
    [llength $candidates] [expr {min($batch, [llength $candidates])}] [worst_slack -corner slow -max] \
    [worst_slack -corner fast -min]]
}

lassign [slvt_share] slvt cells
puts [format "vt: after, %d of %d cells SLVT (%.1f%%), setup %.1f ps, hold %.1f ps" $slvt $cells \
  [expr {100.0 * $slvt / $cells}] [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
if {$slvt > $target} {
  error "vt: $slvt SLVT cells left, over the target of $target"
}

save_stage
set physical_only [concat $::env(TAP_CELL) $::env(ISU_FILLERS)]
write_verilog -remove_cells $physical_only $::env(STAGE_OUT).v.new
