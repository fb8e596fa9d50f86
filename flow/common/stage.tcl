# Loading and saving of a layout stage, shared by the lane and top flows

# steps with the layout tool's own options
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF) [env_list EXTRA_LEFS]] {
    read_lef $lef
  }
  if {[info exists ::env(CORNERS)]} {
    read_corner_libs $::env(CORNERS)
    return
  }
  foreach lib [concat $::env(SLOW_LIBS) [env_list EXTRA_LIBS]] {
    read_liberty $lib
  }
}

# Several corners in one session, for repair: each reads its own list (SLOW_LIBS,
# FAST_LIBS, TYPICAL_LIBS) and its own extra views (EXTRA_SLOW_LIBS and so on).
proc read_corner_libs {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    set name [string toupper $corner]_LIBS
    foreach lib [concat $::env($name) [env_list EXTRA_$name]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# STAGE_IN is a netlist (.v) or the database of the stage before, without its suffix.
# Behind the clock tree the SDC is read with clock_tree_built set, so that port budgets
# count from the registers' mean clock arrival.
proc load_stage {{tree_built 0} {constraints 1}} {
  read_views
  set input $::env(STAGE_IN)
  if {[file extension $input] eq ".v"} {
    read_verilog $input
    link_design $::env(DESIGN_TOP)
  } else {
    read_db $input.odb
  }
  set ::clock_tree_built $tree_built
  if {$constraints} {
    read_constraints $tree_built
  }
  source $::env(SET_RC_TCL)
  if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
  set_dont_use $::env(DONT_USE_CELLS)
}

# The port budgets pick their reference register by its clock arrival as the SDC is read,
# so a stage that times extracted wires may read the SDC after its SPEF. With LATE_SDC set
# to 1, the top's stages behind the tree do so once their wires have parasitics.
proc late_constraints {} {
  return [expr {[info exists ::env(LATE_SDC)] && $::env(LATE_SDC) eq "1"}]
}

proc read_constraints {tree_built} {
  read_sdc $::env(DESIGN_SDC)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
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
