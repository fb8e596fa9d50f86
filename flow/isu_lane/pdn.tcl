# Lane power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

source flow/common/stage.tcl
load_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails on M1 with M2 over them to land the vias from the straps. The straps reach
# the core's sides, and the M6 straps become the lane's supply pins.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
lassign $::env(LANE_M5_STRAP) width spacing pitch offset
add_pdn_stripe -grid lane -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $::env(LANE_M6_STRAP) width spacing pitch offset
add_pdn_stripe -grid lane -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# The macros' supply pins are M4 bars across their width, reached from the M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::env(MACRO_NAME) \
  -halo $::env(LANE_MACRO_HALO)
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Landings on the macros' supply bars
# pdngen stretches the M4 of the wide power via over a bar's whole 96 nm height, an even
# multiple of the 24 nm minimum width that rule M4.W.3 forbids, and the macro's empty cell
# in the GDS leaves that landing standing alone. Such vias keep one row of cuts and no M4
# beyond it, like the grid's other M4 to M5 vias, and keep their generated names.
set m4_width [[[ord::get_db_tech] findLayer M4] getWidth]
foreach via [[block] getVias] {
  if {![$via hasParams]} {
    continue
  }
  set params [$via getViaParams]
  if {[[$params getBottomLayer] getName] ne "M4"} {
    continue
  }
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "M4" && [$box getDY] % (2 * $m4_width) == 0} {
      $params setNumCutRows 1
      $params setYBottomEnclosure 0
      $via setViaParams $params
      break
    }
  }
}

# Where an M5 strap crosses the east end of a macro's supply bar, pdngen makes a fixed via of
# only their overlap, whose M4 again spans the bar's 96 nm. Such vias get a copy whose M4 is
# one minimum width tall around the cuts, and the grid's instances of them take the copy.
set narrower [dict create]
foreach via [[block] getVias] {
  if {[$via hasParams]} {
    continue
  }
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] ne "M4" || [$box getDY] % (2 * $m4_width) != 0} {
      continue
    }
    set copy [odb::dbVia_create [block] "[$via getName]_M4"]
    foreach part [$via getBoxes] {
      set y1 [$part yMin]
      set y2 [$part yMax]
      if {$part eq $box} {
        set middle [expr {($y1 + $y2) / 2}]
        set y1 [expr {$middle - $m4_width / 2}]
        set y2 [expr {$middle + $m4_width / 2}]
      }
      odb::dbBox_create $copy [$part getTechLayer] [$part xMin] $y1 [$part xMax] $y2
    }
    dict set narrower $via $copy
    break
  }
}
set swapped 0
foreach net [[block] getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [set via [$sbox getBlockVia]] eq "NULL" || ![dict exists $narrower $via]} {
        continue
      }
      lassign [$sbox getViaXY] x y
      set type [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire [dict get $narrower $via] $x $y $type
      incr swapped
    }
  }
}
puts "pdn: [dict size $narrower] fixed vias narrowed on M4, $swapped instances"

save_stage
