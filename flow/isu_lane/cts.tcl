# Lane clock tree, with the macros' clock pins hung on the register tree

source flow/common/stage.tcl
load_stage
set block [block]
set_routing_layers -signal $::env(LANE_LAYERS) -clock $::env(LANE_CLOCK_LAYERS)
estimate_parasitics -placement

# The tree builder would give the macros a tree of their own, clocked well before the
# registers, and hold buffers would then pile up at every macro input. Their clock pins
# leave the clock net for the build and are clocked from the register tree after it.
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend macro_pins $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_pins] macro clock pins off the tree"

if {[env_list LANE_CLOCK_BUFFERS] ne ""} {
  set_cts_config -buf_list $::env(LANE_CLOCK_BUFFERS) -root_buf $::env(LANE_CLOCK_ROOT)
}
build_clock_tree $::env(LANE_CTS_MAX_SKEW) $::env(LANE_CTS_MAX_SLEW) $::env(LANE_CTS_CLUSTER_SIZE) \
  $::env(LANE_CLOCK_WIRE_MAX)

# Whether a clock net lies behind a clock gate, traced up through the tree's buffers.
proc behind_gate {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master_name [[$driver getMaster] getName]
    if {[string match {ICG*} $master_name]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Leaf buffers of the register tree and the nets that feed them. A leaf net itself can't
# take a macro: the two clock pins and the wire to them double its load and its slew.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match {[SD]DF*} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![string match {BUF*} [[$driver getMaster] getName]]} continue
    set feed [[$driver findITerm A] getNet]
    if {![behind_gate $feed]} {
      lassign [$driver getLocation] x y
      dict set leaves [$net getName] [list $feed $x $y]
    }
  }
}
set leaves [dict values $leaves]
if {![llength $leaves]} {
  error "cts: no ungated leaf buffer of the register tree found"
}

# The net that drives a clock net's buffer, or the net itself where a port or a gate
# drives it.
proc clock_parent {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match {BUF*} [[$driver getMaster] getName]]} {
        return [[$driver findITerm A] getNet]
      }
    }
  }
  return $net
}

# Each macro gets a leaf buffer of its own beside its clock pins, fed from the level that
# feeds the nearest register leaf, or LANE_MACRO_CLOCK_LEVELS_UP levels above it, so
# that it is clocked with the registers around it. In release 1.1 a weak buffer put the
# macros' clock pins 29 ps after the registers' at the fast corner and 61 ps at the slow
# one, and their inputs took 634 hold buffers.
set buffer_master [[$block getDb] findMaster $::env(LANE_MACRO_CLOCK_BUFFER)]
set macros [lsort -unique [lmap iterm $macro_pins {$iterm getInst}]]
foreach macro $macros {
  set name [$macro getName]
  set pins [lmap iterm $macro_pins {expr {[$iterm getInst] eq $macro ? $iterm : [continue]}}]
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set best {}
  set best_distance Inf
  foreach leaf $leaves {
    lassign $leaf feed x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $feed
      set best_distance $distance
    }
  }
  for {set level 0} {$level < $::env(LANE_MACRO_CLOCK_LEVELS_UP)} {incr level} {
    set best [clock_parent $best]
  }
  set index [lsearch $macros $macro]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation [expr {$pin_x + [dbu $::env(LANE_MACRO_CLOCK_OFFSET)]}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by clkbuf_macro_%d from %s" $name $index [$best getName]]
}

# The macros' buffers join nets that the tree builder has already sized, each with
# 2.3 fF of input and its wire, so the buffer that drives each such net is swapped for a
# stronger one.
set feed_master [[$block getDb] findMaster $::env(LANE_MACRO_FEED_BUFFER)]
set feeds [lsort -unique [lmap macro $macros {[[[$block findInst clkbuf_macro_[lsearch $macros $macro]] findITerm A] getNet] getName}]]
foreach feed $feeds {
  foreach iterm [[$block findNet $feed] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match {BUF*} [[$driver getMaster] getName]]} {
      puts [format "cts: %s drives %s, now a %s" [$driver getName] $feed $::env(LANE_MACRO_FEED_BUFFER)]
      $driver swapMaster $feed_master
    }
  }
}
detailed_placement
global_connect

# Port budgets now count from the registers' mean arrival, so the SDC is read again
# before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
repair_design
repair_timing -setup -setup_margin $::env(LANE_SETUP_MARGIN)
detailed_placement
check_placement -verbose
global_connect

report_clock_skew
report_tns
report_wns
save_stage
