# Jinzhou-ISU top floorplan: outline, lanes, rows, taps, blockages and pins

source flow/common/stage.tcl
load_stage
set block [block]

# Outline
source $::env(ISU_OUTLINE)
initialize_floorplan -die_area $die_area -core_area $die_area -site $::env(SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Lanes, all in the same orientation
foreach lane $lane_origins {
  lassign $lane name x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Rows and taps
# Rows stop half a micron short of each lane to keep its edge pins reachable.
set lane_halo_x 0.54
set lane_halo_y 0.27
cut_rows -halo_width_x $lane_halo_x -halo_width_y $lane_halo_y
tapcell -distance $::env(ISU_TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $lane_halo_x -halo_width_y $lane_halo_y

# The stock tap step can skip rows as short as those of the east strip, so
# any row there without a tap gets one at its west end.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
set strip_west [dbu [lindex $east_strip 0]]
set strip_top [dbu [lindex $east_strip 3]]
set strip_rows 0
set strip_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $strip_west || [$box yMin] >= $strip_top} {
    continue
  }
  incr strip_rows
  set tapped 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
      }
    }
  }
  if {$tapped} {
    continue
  }
  set tap [odb::dbInst_create $block $tap_master "TAP_EAST_[$row getName]"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus LOCKED
  incr strip_taps
}
puts "floorplan: east strip has $strip_rows rows, $strip_taps of them tapped here"

# Channels between lanes
# The narrow channels carry the wires along the lane edges, so global
# placement keeps out of them and leaves them to repeaters.
foreach box $channels {
  create_blockage -region $box -soft
}

# Pins
source $::env(ISU_PINS)

save_stage
