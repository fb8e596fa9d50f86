# Hold ECO on the routed lane: hold repaired on extracted wires, the touched nets
# routed again, and the rows filled again.
#
# The global-route repair works on estimated wires, and sign-off's extraction read up to
# 11.1 ps less hold than that estimate at the register-file macros' inputs (*Hold
# recovery for release 1.2*), so without this round the repair margin had to cover that.

source flow/common/stage.tcl
set late_constraints [expr {$::env(LANE_ECO_LATE_SDC) eq "1"}]
load_stage 1 [expr {!$late_constraints}]
set_routing_layers -signal $::env(LANE_LAYERS) -clock $::env(LANE_CLOCK_LAYERS)
lassign [split $::env(LANE_LAYERS) -] bottom top

# The repair reads the extraction back from a SPEF file: timed straight after the
# extraction in the same session, the slow and fast corners read hold at the macros'
# inputs up to 3 ps better than the same wires read back, and than sign-off.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_OUT).before.spef
read_spef $::env(STAGE_OUT).before.spef

# Read before the wires, the SDC took a reference register for the input budgets that sits
# 5.4 ps behind the mean arrival at SS on the extracted tree, and every input hold path
# read about 6 ps better than sign-off reads it (*Lane hold spread at the slow corner*).
if {$late_constraints} {
  read_constraints 1
  read_spef $::env(STAGE_OUT).before.spef
}
file delete $::env(STAGE_OUT).before.spef
foreach corner $::env(CORNERS) {
  puts "before: corner $corner, setup [format %.1f [worst_slack -corner $corner -max]] ps, hold [format %.1f [worst_slack -corner $corner -min]] ps"
}

# Fill comes out so that new cells find room, and goes back after routing.
remove_fillers
global_route -start_incremental
repair_hold -hold_margin $::env(LANE_HOLD_MARGIN) -setup_margin $::env(LANE_ECO_SETUP_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc [file normalize $::env(STAGE_OUT).drc.rpt.new] -droute_end_iter $::env(LANE_ROUTE_ITERATIONS) \
  -or_seed $::env(LANE_ROUTE_SEED) -verbose 1

filler_placement $::env(LANE_FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_OUT).spef.new
read_spef $::env(STAGE_OUT).spef.new
foreach corner $::env(CORNERS) {
  puts "after: corner $corner, setup [format %.1f [worst_slack -corner $corner -max]] ps, hold [format %.1f [worst_slack -corner $corner -min]] ps"
}
save_stage
