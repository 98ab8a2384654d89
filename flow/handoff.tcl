# Hand-off views of the final layout: LEF abstract, netlist, SDC and one Liberty view a session
read_db $::env(FINAL_ODB)
set out $::env(HANDOFF_DIR)

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/sulafat_trk.lef
  write_verilog $out/sulafat_trk.v
  exit
}

# Liberty: one corner a session, so the view carries only that corner's delays
set corner $::env(CORNER)
foreach lib [split $::env(CORNER_LIBS)] {
  read_liberty $lib
}
read_sdc $::env(VIEW_SDC)
read_spef $::env(FINAL_SPEF)
write_timing_model -library_name sulafat_trk_$corner $out/sulafat_trk_$corner.lib
