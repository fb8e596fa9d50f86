# Top grid ECO: M5 of the M2 to M7 stacks under the deck's maximum width

source flow/common/stage.tcl
load_stage 1

# The technology LEF gives M5 no MAXWIDTH, so the limit is the deck's M5.W.2 (0.480 um
# across the vertical M5). In each M2 to M7 stack only the M4 to M5 array and the M5 fill
# beside the single V5 reach over it, at 0.504 um. The arrays keep their cut pitch, lose
# columns and stay centred on the stack, and each fill is cut to its array's new width.
# No other level of the stack meets a width limit, so V2, V3 and V6 stay as routed.
# The arrays keep their M4 too: cut back with the cuts, it bared the ends of the M3 to M4
# arrays' M4, whose corners then broke the LEF's M4 corner spacing to 71 router wires.
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set max_width [dbu 0.480]

proc box_on_layer {via layer} {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      return $box
    }
  }
  error "via [$via getName] has no shape on [$layer getName]"
}

# Narrower copies of the wide M4 to M5 arrays
set narrower [dict create]
foreach via [[block] getVias] {
  if {[$via getBottomLayer] ne $m4 || [$via getTopLayer] ne $m5} {
    continue
  }
  set top [box_on_layer $via $m5]
  if {[$top getDX] <= $max_width} {
    continue
  }
  set cuts {}
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set cut_layer [$box getTechLayer]
    }
  }
  set cuts [lsort -integer -index 0 $cuts]
  if {[llength [lsort -unique [lmap cut $cuts {lindex $cut 1}]]] != 1} {
    error "via [$via getName] has more than one row of cuts"
  }
  lassign [lindex $cuts 0] cut_x1 cut_y1 cut_x2 cut_y2
  set cut_width [expr {$cut_x2 - $cut_x1}]
  set pitch [expr {[lindex $cuts 1 0] - $cut_x1}]
  set columns [expr {($max_width - $cut_width) / $pitch + 1}]
  set old_columns [llength $cuts]

  set bottom [box_on_layer $via $m4]
  set m5_end [expr {[$top xMax] - [lindex $cuts end 2]}]

  set half_span [expr {(($columns - 1) * $pitch + $cut_width) / 2}]
  set width [expr {2 * ($half_span + $m5_end)}]
  # The deck also flags M5 as wide as an even multiple of its minimum width (M5.W.3).
  if {$width % (2 * [$m5 getWidth]) == 0} {
    error "grid_eco: [$via getName] would leave M5 [microns $width] um wide, which M5.W.3 flags"
  }
  set name [string map [list _1_${old_columns}_ _1_${columns}_] [$via getName]]
  if {$name eq [$via getName]} {
    error "grid_eco: via [$via getName] is not named by rows and columns"
  }
  set copy [odb::dbVia_create [block] $name]
  odb::dbBox_create $copy $m4 [$bottom xMin] [$bottom yMin] [$bottom xMax] [$bottom yMax]
  odb::dbBox_create $copy $m5 [expr {-$half_span - $m5_end}] [$top yMin] [expr {$half_span + $m5_end}] [$top yMax]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {-$half_span + $column * $pitch}]
    odb::dbBox_create $copy $cut_layer $x $cut_y1 [expr {$x + $cut_width}] $cut_y2
  }
  dict set narrower $via [list $copy [expr {$half_span + $m5_end}]]
  puts "grid_eco: [$via getName] ([$top getDX] nm of M5) becomes $name ($width nm)"
}
if {[dict size $narrower] == 0} {
  puts "grid_eco: no M4 to M5 array is wider than [microns $max_width] um"
}

# Arrays swapped in place, and the M5 fill at each swapped array cut to its new width
foreach net [[block] getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set arrays 0
  set fills 0
  set stacks [dict create]
  set wide_fills {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [dict exists $narrower $via]} {
          lassign [$box getViaXY] x y
          lassign [dict get $narrower $via] copy half_width
          odb::dbSBox_create $wire $copy $x $y [$box getWireShapeType]
          odb::dbSBox_destroy $box
          dict set stacks "$x $y" $half_width
          incr arrays
        }
      } elseif {[$box getTechLayer] eq $m5 && [$box getDX] > $max_width} {
        lappend wide_fills $box
      }
    }
  }
  foreach box $wide_fills {
    set centre "[$box xCenter] [$box yCenter]"
    if {![dict exists $stacks $centre]} {
      error "grid_eco: [$net getName] has an M5 shape [$box getDX] nm wide at ($centre) outside the stacks"
    }
    set half_width [dict get $stacks $centre]
    odb::dbSBox_create [$box getSWire] $m5 [expr {[$box xCenter] - $half_width}] [$box yMin] \
      [expr {[$box xCenter] + $half_width}] [$box yMax] [$box getWireShapeType] [$box getDirection] [$box getWidth]
    odb::dbSBox_destroy $box
    incr fills
  }
  puts "grid_eco: [$net getName] $arrays arrays and $fills fills narrowed"
}

# Guard: no supply shape on M5 over the limit
set wide 0
foreach net [[block] getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        foreach shape [$box getViaBoxes] {
          if {[$shape getTechLayer] eq $m5 && [$shape getDX] > $max_width} {
            incr wide
          }
        }
      } elseif {[$box getTechLayer] eq $m5 && [$box getDX] > $max_width} {
        incr wide
      }
    }
  }
}
if {$wide > 0} {
  error "grid_eco: $wide supply shapes on M5 are still wider than [microns $max_width] um"
}

save_stage
set physical_only [concat $::env(TAP_CELL) $::env(ISU_FILLERS)]
write_verilog -remove_cells $physical_only $::env(STAGE_OUT).v.new
