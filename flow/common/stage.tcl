# Loading and saving of a layout stage, shared by the lane and top flows

proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF) [env_list EXTRA_LEFS]] {
    read_lef $lef
  }
  foreach lib [concat $::env(SLOW_LIBS) [env_list EXTRA_LIBS]] {
    read_liberty $lib
  }
}

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# STAGE_IN is a netlist (.v) or the database of the stage before, without its suffix.
proc load_stage {} {
  read_views
  set input $::env(STAGE_IN)
  if {[file extension $input] eq ".v"} {
    read_verilog $input
    link_design $::env(DESIGN_TOP)
  } else {
    read_db $input.odb
  }
  read_sdc $::env(DESIGN_SDC)
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
}

# The make rule replaces the stage's files only where their content changed.
proc save_stage {} {
  set output $::env(STAGE_OUT)
  write_db $output.odb.new
  write_def $output.def.new
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}
