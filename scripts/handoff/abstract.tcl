# LEF abstract of the routed top, before its supply pins are cut down to the bumps' feed points

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
