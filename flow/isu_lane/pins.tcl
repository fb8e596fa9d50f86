# Lane pins: datapath east in the committed order, control and test west

set block [block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Pin slots on every second horizontal track of M4 and M6, inside the core's height. M6
# slots under a supply strap are skipped, because the straps reach the core's sides.
proc strap_bands {} {
  lassign $::env(LANE_M6_STRAP) width spacing pitch offset
  set core [[block] getCoreArea]
  set bands {}
  set clearance 0.1
  for {set y [expr {[microns [$core yMin]] + $offset}]} {$y < [microns [$core yMax]]} {set y [expr {$y + $pitch}]} {
    lappend bands [list [expr {$y - $clearance}] [expr {$y + 2 * $width + $spacing + $clearance}]]
  }
  return $bands
}

proc pin_slots {} {
  set core [[block] getCoreArea]
  set low [microns [$core yMin]]
  set high [microns [$core yMax]]
  set bands [strap_bands]
  set slots {}
  foreach layer_name {M4 M6} {
    set layer [[[block] getTech] findLayer $layer_name]
    set grid [[block] findTrackGrid $layer]
    set index 0
    foreach y [$grid getGridY] {
      set y [microns $y]
      if {[incr index] % 2 || $y < $low || $y > $high} continue
      set free 1
      if {$layer_name eq "M6"} {
        foreach band $bands {
          if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} {
            set free 0
          }
        }
      }
      if {$free} {
        lappend slots [list $y $layer_name]
      }
    }
  }
  return [lsort -real -index 0 $slots]
}

# Spreads the pins over the slots in order, south to north, on one edge.
proc place_edge_pins {names x} {
  set slots [pin_slots]
  set count [llength $names]
  if {$count > [llength $slots]} {
    error "pins: $count pins for [llength $slots] slots"
  }
  set step [expr {double([llength $slots] - 1) / max($count - 1, 1)}]
  set index 0
  foreach name $names {
    lassign [lindex $slots [expr {round($index * $step)}]] y layer
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
  return [format "%.1f" [expr {$count / ([microns [[[block] getCoreArea] dy]])}]]
}

# east edge
set east_names {}
set order [open $::env(LANE_EAST_PINS)]
foreach line [split [read $order] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[$block findBTerm $line] eq "NULL"} {
    error "pins: east pin $line is not a port of the lane"
  }
  lappend east_names $line
}
close $order
set density [place_edge_pins $east_names [microns [$die xMax]]]
puts "pins: [llength $east_names] east pins, $density per um"

# West edge, south to north: read control, clock and test, then BIST.
set west_groups {ctl_rd_en* ctl_rd_addr* ctl_sel* clk rst_n test_mode scan_en scan_in* scan_out* mbist_*}
set west_names {}
foreach pattern $west_groups {
  set group {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && $name ni $west_names && $name ni $group} {
      lappend group $name
    }
  }
  lappend west_names {*}[lsort -dictionary $group]
}
set density [place_edge_pins $west_names [microns [$die xMin]]]
puts "pins: [llength $west_names] west pins, $density per um"

# every signal port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $east_names && [$bterm getName] ni $west_names} {
    error "pins: port [$bterm getName] has no side"
  }
}
