# Functional ECO on the routed top: spare cells reconnected, the touched nets routed again

source flow/common/stage.tcl
load_stage 1
set_routing_layers -signal $::env(ISU_LAYERS) -clock $::env(ISU_CLOCK_LAYERS)
source $::env(ISU_ECO_CONNECTIONS)

# connections
# Each pin leaves its old net (a spare's tie, a clock leaf or the net of a moved pin),
# and both nets are routed again. Spare cells and their ties are dont_touch, which
# holds for the change too once it is made.
set block [block]
set touched [dict create]
set held {}
foreach connection $eco_connections {
  lassign $connection instance_name pin net_name new
  set instance [$block findInst $instance_name]
  if {$instance eq "NULL"} {
    error "function_eco: no instance $instance_name"
  }
  set iterm [$instance findITerm $pin]
  if {$iterm eq "NULL"} {
    error "function_eco: $instance_name has no pin $pin"
  }
  if {[$instance isDoNotTouch]} {
    $instance setDoNotTouch 0
    lappend held $instance
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend held $old
    }
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {!$new} {
      error "function_eco: no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held $net
  }
  $iterm connect $net
  dict set touched $net_name $net
}
foreach object [lsort -unique $held] {
  $object setDoNotTouch 1
}
puts "function_eco: [llength $eco_connections] connections, [dict size $touched] nets to route"

# routing
# No cell moves, so fill and placement stay, and only metal and vias change.
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -droute_end_iter $::env(ISU_ROUTE_ITERATIONS) \
  -or_seed $::env(ISU_ROUTE_SEED) -verbose 1

# timing on the extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef
foreach corner {slow fast} {
  puts "corner $corner: setup [format %.1f [worst_slack -corner $corner -max]] ps, hold [format %.1f [worst_slack -corner $corner -min]] ps"
}
set ends {}
foreach connection $eco_connections {
  lassign $connection instance_name pin
  if {$pin in {D SE}} {
    lappend ends [get_pins $instance_name/$pin]
  }
}
foreach corner {slow fast} {
  report_checks -to $ends -corner $corner -path_delay min_max -group_path_count [llength $ends] -format end
}
foreach connection $eco_connections {
  lassign $connection instance_name pin
  if {![string match $::env(SPARE_PREFIX)* $instance_name]} {
    report_checks -through [get_pins $instance_name/$pin] -path_delay min_max -format end
  }
}

save_stage
set physical_only [concat $::env(TAP_CELL) $::env(ISU_FILLERS)]
write_verilog -remove_cells $physical_only $::env(STAGE_OUT).v.new
