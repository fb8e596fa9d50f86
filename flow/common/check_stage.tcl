# Checks of a placed stage: constraints, macros and supplies

source flow/common/stage.tcl
load_stage
set block [block]
set faults 0

# every endpoint timed; check_setup returns 1 when it finds nothing
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops]} {
  puts "check: unconstrained endpoints, unclocked registers or loops"
  incr faults
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, apart from each other.
set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    puts "check: macro $name is not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: macro $name lies outside the core"
    incr faults
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts "check: macro $name is off the manufacturing grid"
    incr faults
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "check: macros $name and $other_name overlap"
      incr faults
    }
  }
  lappend boxes [list $name $box]
}
puts "check: [llength $boxes] macros"

# Every supply pin on a supply net, and each supply net in one piece.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected} {
  puts "check: $unconnected supply pins unconnected"
  incr faults
}
# Before legalisation the cells are off the rails, so only the grid itself is checked.
set grid_check {}
if {!$::env(CHECK_LEGAL)} {
  puts "check: cells not yet legal, grid checked without them"
  set grid_check -floorplanning
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName] {*}$grid_check} message]} {
    puts "check: supply net [$net getName]: $message"
    incr faults
  }
}

if {$faults} {
  error "check: $faults faults"
}
puts "check: clean"
