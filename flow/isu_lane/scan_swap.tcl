# Scan flops in place of the plain ones, before placement

source flow/common/stage.tcl
load_stage
set block [block]
set db [$block getDb]
set scan_en [[$block findBTerm scan_en] getNet]

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "scan_swap: [$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc connect {inst pin net} {
  if {$net ne "NULL"} {
    [$inst findITerm $pin] connect $net
  }
}

# The kit's scan flops have only QN, like the flops that synthesis maps to, so no
# output changes polarity. DFFHQx4 and DFFLQx4 are kept out of synthesis for that reason.
set swapped 0
set muxed 0
set scan_en_inverted NULL
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]

  if {[regexp {^DFF([HL])QN(x\d)_ASAP7_75t_(\w+)$} $master_name -> edge size flavour]} {
    set scan_master [$db findMaster SDF${edge}${size}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "scan_swap: no scan twin for $master_name"
    }
    set nets [lmap pin {D CLK QN} {pin_net $inst $pin}]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} net $nets {
      connect $scan $pin $net
    }
    connect $scan SE $scan_en
    incr swapped
    continue
  }

  # No scan flop has an asynchronous reset, so such a flop keeps its cell and gets a scan
  # mux in front of D: AO22 of (D, not scan_en) and (scan input, scan_en).
  if {[string match DFFASRHQN* $master_name]} {
    if {$scan_en_inverted eq "NULL"} {
      set scan_en_inverted [odb::dbNet_create $block scan_en_n]
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] scan_en_inverter]
      connect $inverter A $scan_en
      connect $inverter Y $scan_en_inverted
    }
    set data [pin_net $inst D]
    set muxed_data [odb::dbNet_create $block ${name}_scan_d]
    set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_L] ${name}_scan_mux]
    [$inst findITerm D] disconnect
    connect $inst D $muxed_data
    connect $mux Y $muxed_data
    connect $mux A1 $data
    connect $mux A2 $scan_en_inverted
    connect $mux B2 $scan_en
    incr muxed
    continue
  }

  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name]} {
    error "scan_swap: no scan form for $name ($master_name)"
  }
}
puts "scan_swap: $swapped flops swapped, $muxed flops with asynchronous reset given a scan mux"

save_stage
