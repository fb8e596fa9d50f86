# Lane floorplan: outline from the synthesised area, macros, pins, rows and taps

source flow/common/stage.tcl
load_stage
set block [block]

# synthesised content
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != $::env(LANE_MACROS)} {
  error "floorplan: found [llength $macros] macros, expected $::env(LANE_MACROS)"
}

# Size the core for the routed content: scan flops, hold buffers at the macro inputs and the
# growth from placement to routing add LANE_GROWTH to the synthesised cells.
set routed_cell_area [expr {$cell_area * $::env(LANE_GROWTH)}]
set core_area [expr {($routed_cell_area + $macro_area) / $::env(LANE_UTILISATION)}]
foreach lib [[$block getDb] getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} break
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

# The height is the larger of the aspect's and the one that the east pins need: they take
# every second track of M4 and M6, less the M6 tracks under the supply straps, and fill at
# most LANE_PIN_FILL of those slots.
set east_pins 0
set order [open $::env(LANE_EAST_PINS)]
foreach line [split [read $order] "\n"] {
  if {[string trim $line] ne "" && [string index $line 0] ne "#"} {
    incr east_pins
  }
}
close $order
set tech [$block getTech]
lassign $::env(LANE_M6_STRAP) strap_width strap_spacing strap_pitch
set strap_clearance 0.1
set strap_share [expr {(2 * $strap_width + $strap_spacing + 2 * $strap_clearance) / $strap_pitch}]
set slots_per_um [expr {1.0 / (2 * [microns [[$tech findLayer M4] getPitch]]) +
  (1.0 - $strap_share) / (2 * [microns [[$tech findLayer M6] getPitch]])}]
set pin_height [expr {$east_pins / ($slots_per_um * $::env(LANE_PIN_FILL))}]
set area_height [expr {sqrt($core_area / $::env(LANE_ASPECT))}]
set rows [expr {2 * int(ceil(max($area_height, $pin_height) / $row_height / 2))}]
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: height %.1f um for the area at aspect %.1f, %.1f um for %d east pins" \
  $area_height $::env(LANE_ASPECT) $pin_height $east_pins]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]

set margin_x $::env(LANE_MARGIN_X)
set margin_y $::env(LANE_MARGIN_Y)

# A kept outline overrides the derived one, so that the top's outline stays as released.
if {$::env(LANE_DIE) ne ""} {
  lassign $::env(LANE_DIE) kept_width kept_height
  set core_width [expr {$kept_width - 2 * $margin_x}]
  set core_height [expr {$kept_height - 2 * $margin_y}]
  set rows [expr {int(round($core_height / $row_height))}]
  set sites [expr {int(round($core_width / $site_width))}]
  if {abs($rows * $row_height - $core_height) > 1e-6 || abs($sites * $site_width - $core_width) > 1e-6} {
    error "floorplan: the kept outline $::env(LANE_DIE) is off the row and site grid"
  }
  puts [format "floorplan: outline kept at %s um, %.1f%% of the derived core area" $::env(LANE_DIE) \
    [expr {100.0 * $core_width * $core_height / $core_area}]]
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, routed estimate %.1f um2, macros %.1f um2" \
  $cell_area $routed_cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%d rows), die %.3f x %.3f um" \
  $core_width $core_height $rows $die_width $die_height]

# Macros in two staggered rows, west to east in macro order m = 2 * bank + port: port 0
# against the south edge of the core, port 1 against the north edge. No x range is then
# blocked over the full height. Each is mirrored so that its pins face east.
proc macro_number {inst} {
  if {![regexp $::env(LANE_MACRO_PATTERN) [$inst getName] -> number]} {
    error "floorplan: can't read the macro number from [$inst getName]"
  }
  return $number
}
set macros [lsort -command {apply {{a b} {expr {[macro_number $a] - [macro_number $b]}}}} $macros]

set core_x $margin_x
set core_y $margin_y
set first_x [expr {$core_x + $::env(LANE_MACRO_WEST) * $core_width}]
set last_x [expr {$core_x + $::env(LANE_MACRO_EAST) * $core_width}]
set macro_pitch [expr {($last_x - $first_x) / ([llength $macros] - 1)}]
foreach inst $macros {
  set number [macro_number $inst]
  set master [$inst getMaster]
  set height [microns [$master getHeight]]
  set x [expr {$first_x + $number * $macro_pitch}]
  if {$number % 2 == 0} {
    set y $core_y
  } else {
    set y [expr {$core_y + floor(($core_height - $height) / $row_height) * $row_height}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  $inst setPlacementStatus FIRM
}
puts [format "floorplan: macro pitch %.3f um" $macro_pitch]

# pins
source flow/isu_lane/pins.tcl

# Rows are cut around the macros with a halo for routing to their east pins. The tap step
# drops row pieces too short for a tap, and in every row left no cell may lie further from
# a tap than the kit's reach at sign-off.
set halo_x [lindex $::env(LANE_MACRO_HALO) 0]
set halo_y [lindex $::env(LANE_MACRO_HALO) 1]
tapcell -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -distance $::env(LANE_TAP_DISTANCE) -halo_width_x $halo_x -halo_width_y $halo_y

set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TAP_CELL)} continue
  set box [$inst getBBox]
  dict lappend taps_by_row [$box yMin] [microns [$box xMin]]
}
set far_gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set xs [list [microns [$box xMin]] [microns [$box xMax]]]
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [lindex $xs 0] && $x < [lindex $xs 1]} {
        lappend xs $x
      }
    }
  }
  set xs [lsort -real $xs]
  if {[llength $xs] < 3} {
    error "floorplan: row [$row getName] has no tap"
  }
  for {set i 1} {$i < [llength $xs]} {incr i} {
    if {[lindex $xs $i] - [lindex $xs [expr {$i - 1}]] > 2 * $::env(LANE_TAP_REACH)} {
      incr far_gaps
    }
  }
}
if {$far_gaps} {
  error "floorplan: $far_gaps gaps between taps are over twice the reach of $::env(LANE_TAP_REACH) um"
}
puts "floorplan: [llength [$block getRows]] rows, each with taps"

save_stage
