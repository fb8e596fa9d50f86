# A hand-off SDC read alone into a fresh timer, on the routed top at the slow corner

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design isu
read_spef $::env(HANDOFF_SPEF)

puts "readback: reading $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
puts "readback: read"

puts "sdc_slack: readback"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
