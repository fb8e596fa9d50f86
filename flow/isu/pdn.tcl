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

# The first M7 pair sits in the middle of the west column and the last in
# the middle of the east strip, whose short rows have no other way up.
set m7_width 0.544
set m7_spacing 0.48
set m7_target_pitch 10.8
set pair [expr {2 * $m7_width + $m7_spacing}]
set first [expr {[lindex $west_column 2] / 2.0}]
set last [expr {([lindex $east_strip 0] + [lindex $east_strip 2]) / 2.0}]
set m7_pitch [expr {($last - $first) / round(($last - $first) / $m7_target_pitch)}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset [expr {$first - $pair / 2.0}] -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -starts_with POWER

# Via pitches above M6 keep to the deck's cut spacing, which is wider than
# the technology LEF's.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes: their M6 supply pins join the M7 straps
define_pdn_grid -name lanes -macro -cells isu_lane -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.08

pdngen

save_stage
