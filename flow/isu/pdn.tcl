# Jinzhou-ISU top power grid

source flow/common/stage.tcl
load_stage
source $::env(ISU_OUTLINE)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, M7 straps over everything, M8 and M9 mesh with the pins
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# M7 pairs at the positions that the floorplan derived, clear of the lanes' edges,
# and one in the east strip. The offset places the VDD strap's centre line.
set half_pair [expr {($m7_width + $m7_spacing) / 2.0}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset [expr {$m7_first - $half_pair}] -number_of_straps $m7_count -starts_with POWER
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset [expr {$m7_east - $half_pair}] -number_of_straps 1 -starts_with POWER

# Sign-off draws each lane's current from the middle of its M6 pins, so the pair
# there gets a second strap of each net beside it, VSS to the west and VDD to
# the east.
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -nets VSS \
  -offset [expr {$m7_middle - 3 * $half_pair}] -number_of_straps 1
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -nets VDD \
  -offset [expr {$m7_middle + 3 * $half_pair}] -number_of_straps 1

# The M8 and M9 mesh covers two thirds of the die with straps of the layers' widest
# 2 um at the spacing that long wires need, since the lanes' macros draw over
# 5 W/mm2 in all.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.2 -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.2 -starts_with POWER

# Via pitches from V6 up keep to the deck's cut spacing, which is wider than
# the technology LEF's. At the default pitch the V6 cuts of the stacks from the
# rails to M7 stood 34 nm apart, against the deck's 45.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes: their M6 supply pins join the M7 straps
define_pdn_grid -name lanes -macro -cells isu_lane -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.08

pdngen

save_stage
