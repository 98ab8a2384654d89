# Hand-off views of the final layout, one view a session
read_db $::env(FINAL_ODB)
set out $::env(HANDOFF_DIR)

# LEF abstract and netlist
# Fill and tap cells carry no signal and have no timing view, so the netlist leaves them out.
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(HANDOFF_TOP).lef
  set physical {}
  foreach master [[ord::get_db_block] getMasters] {
    set signals [lmap term [$master getMTerms] { if {[$term getSigType] in {POWER GROUND}} continue; set term }]
    if {![llength $signals]} { lappend physical [$master getName] }
  }
  write_verilog -remove_cells $physical $out/$::env(HANDOFF_TOP).v
  exit
}

# Timing views: one corner a session, so each view carries only that corner's delays
foreach lib [split $::env(CORNER_LIBS)] {
  read_liberty $lib
}
read_spef $::env(CORNER_SPEF)

# Stand-alone SDC of one mode
# The port budgets count from the mean clock arrival of the built tree, which the project constraints
# find by a sign-off helper. Writing them back resolves every such reference to a register clock pin
# of the netlist.
if {$::env(VIEW) eq "sdc"} {
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  write_sdc $::env(VIEW_SDC)
  exit
}

# Liberty
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name $::env(HANDOFF_TOP)_$::env(CORNER) $out/$::env(HANDOFF_TOP)_$::env(CORNER).lib
