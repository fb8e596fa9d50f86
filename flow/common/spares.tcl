# Spare cells for metal-only ECOs, shared by the lane and top flows

# Points of a grid of clusters over a box {x0 y0 x1 y1} in um, "columns rows" of them,
# each in the middle of its own cell of the grid
proc spare_grid {box shape} {
  lassign $box x0 y0 x1 y1
  lassign $shape columns rows
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
        [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
    }
  }
  return $points
}

# Free stretches of the rows: each row's index, from the south, holds its pieces and what
# already stands fixed in it (taps, macros, hard blockages and earlier spares).
proc spare_rows {} {
  set block [block]
  set rows [$block getRows]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set bottom [lindex [lsort -integer [lmap row $rows {[$row getBBox] yMin}]] 0]
  set pieces [dict create]
  foreach row $rows {
    set box [$row getBBox]
    set index [expr {([$box yMin] - $bottom) / $row_height}]
    dict lappend pieces $index [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set taken [dict create]
  set boxes [lmap inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    $inst getBBox
  }]
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [$blockage getBBox]
    }
  }
  foreach box $boxes {
    set first [expr {max(0, ([$box yMin] - $bottom) / $row_height)}]
    set last [expr {([$box yMax] - $bottom - 1) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend taken $index [list [$box xMin] [$box xMax]]
    }
  }
  return [dict create pieces $pieces taken $taken bottom $bottom height $row_height]
}

# First site at or after x in a row piece where a cell of the given width fits before
# limit, clear of what is taken; -1 if there is none.
proc spare_slot {piece taken x width limit} {
  lassign $piece start end orient site
  set x [expr {$start + (max($x, $start) - $start + $site - 1) / $site * $site}]
  while {$x + $width <= min($limit, $end)} {
    set clash 0
    foreach interval $taken {
      lassign $interval from to
      if {$from < $x + $width && $x < $to} {
        set clash 1
        set x [expr {$start + ($to - $start + $site - 1) / $site * $site}]
        break
      }
    }
    if {!$clash} {
      return $x
    }
  }
  return -1
}

# The piece of a row that holds the window from x to limit, if any
proc spare_piece {rows index x limit} {
  if {![dict exists $rows pieces $index]} {
    return {}
  }
  foreach piece [dict get $rows pieces $index] {
    lassign $piece start end
    if {$start <= $x && $limit <= $end} {
      return $piece
    }
  }
  return {}
}

# Locations for the cells of one cluster, packed row by row in a window of the given
# width whose south-west corner is at row index and x; empty if they do not fit in
# at most four rows.
proc spare_pack {rows index x width masters} {
  set limit [expr {$x + $width}]
  set row 0
  set cursor $x
  set spots {}
  foreach master $masters {
    while 1 {
      if {$row >= 4} {
        return {}
      }
      set piece [spare_piece $rows [expr {$index + $row}] $x $limit]
      if {$piece eq {}} {
        return {}
      }
      set taken {}
      if {[dict exists $rows taken [expr {$index + $row}]]} {
        set taken [dict get $rows taken [expr {$index + $row}]]
      }
      foreach spot $spots {
        lassign $spot spot_row spot_x spot_width
        if {$spot_row == $index + $row} {
          lappend taken [list $spot_x [expr {$spot_x + $spot_width}]]
        }
      }
      set slot [spare_slot $piece $taken $cursor [$master getWidth] $limit]
      if {$slot >= 0} {
        lappend spots [list [expr {$index + $row}] $slot [$master getWidth] [lindex $piece 2]]
        set cursor [expr {$slot + [$master getWidth]}]
        break
      }
      incr row
      set cursor $x
    }
  }
  return $spots
}

# One cluster per point: the cells of SPARE_CELLS, flops left out unless with_flops is
# set, their inputs tied low by TIELO cells of at most SPARE_TIE_FANOUT loads each and
# their outputs open, each flop clocked from clock_net. Cells are named
# <prefix><cluster>_<kind>_<n>, such as spare_c04_nand2_1, and fixed where they stand.
proc place_spares {points cluster_tag clock_net with_flops} {
  set block [block]
  set db [$block getDb]
  set prefix $::env(SPARE_PREFIX)
  set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
  set fanout $::env(SPARE_TIE_FANOUT)
  set width [dbu $::env(SPARE_ROW_WIDTH)]
  if {$tie_master eq "NULL"} {
    error "spares: no cell $::env(SPARE_TIE_CELL)"
  }
  set masters {}
  foreach name $::env(SPARE_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no cell $name"
    }
    if {$with_flops || ![$master isSequential]} {
      lappend masters $master
    }
  }

  # Inputs other than clocks go to the latest tie, and a new tie stands before the first
  # cell that the latest one could not take whole.
  set order {}
  set loads $fanout
  foreach master $masters {
    set inputs 0
    foreach mterm [$master getMTerms] {
      incr inputs [expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"}]
    }
    if {$inputs > $fanout} {
      error "spares: [$master getName] has more inputs than one tie may feed"
    }
    if {$inputs && $loads + $inputs > $fanout} {
      lappend order $tie_master
      set loads 0
    }
    incr loads $inputs
    lappend order $master
  }

  set rows [spare_rows]
  set bottom [dict get $rows bottom]
  set row_height [dict get $rows height]
  set number 0
  foreach point $points {
    lassign $point target_x target_y
    set target_x [dbu $target_x]
    set target_y [dbu $target_y]

    # the nearest window, by route distance from the point to its middle, where the cluster fits
    set candidates {}
    dict for {index pieces} [dict get $rows pieces] {
      set y [expr {$bottom + $index * $row_height}]
      foreach piece $pieces {
        lassign $piece start end orient site
        if {$end - $start < $width} continue
        set x [expr {min(max($target_x - $width / 2, $start), $end - $width)}]
        set x [expr {$start + ($x - $start) / $site * $site}]
        lappend candidates [list [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}] $index $x]
      }
    }
    set spots {}
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance index x
      set spots [spare_pack $rows $index $x $width $order]
      if {[llength $spots]} break
    }
    if {![llength $spots]} {
      error [format "spares: no room for a cluster near (%.1f, %.1f) um" [microns $target_x] [microns $target_y]]
    }

    set cluster [format "%s%02d" $cluster_tag $number]
    set kinds [dict create]
    set tie_net NULL
    set tie_number 0
    set kept {}
    foreach master $order spot $spots {
      regexp {^([A-Z]+[0-9]*)} [$master getName] -> kind
      set kind [string tolower $kind]
      set index [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
      dict set kinds $kind [expr {$index + 1}]
      set inst [odb::dbInst_create $block $master ${prefix}${cluster}_${kind}_$index]
      lassign $spot row x cell_width orient
      $inst setOrient $orient
      $inst setLocation $x [expr {$bottom + $row * $row_height}]
      $inst setPlacementStatus FIRM

      if {$master eq $tie_master} {
        set tie_net [odb::dbNet_create $block ${prefix}${cluster}_low_$tie_number]
        incr tie_number
        foreach mterm [$master getMTerms] {
          if {[$mterm getIoType] eq "OUTPUT"} {
            [$inst findITerm [$mterm getName]] connect $tie_net
          }
        }
        lappend kept $inst $tie_net
        continue
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT"} continue
        set iterm [$inst findITerm [$mterm getName]]
        if {[$mterm getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
        } elseif {[$mterm getSigType] eq "SIGNAL"} {
          $iterm connect $tie_net
        }
      }

      # The tree builder can't connect the clock pin of a cell kept from changes, so flops
      # are only fixed in place.
      if {![$master isSequential]} {
        lappend kept $inst
      }
    }
    foreach object $kept {
      $object setDoNotTouch 1
    }
    incr number
    puts [format "spares: cluster %s at (%.2f, %.2f) um, %d cells, %d ties" $cluster \
      [microns [lindex $spots 0 1]] [microns [expr {$bottom + [lindex $spots 0 0] * $row_height}]] \
      [llength $spots] $tie_number]

    # later clusters keep clear of this one
    set taken [dict get $rows taken]
    foreach spot $spots {
      lassign $spot row x cell_width
      dict lappend taken $row [list $x [expr {$x + $cell_width}]]
    }
    dict set rows taken $taken
  }
  global_connect
}
