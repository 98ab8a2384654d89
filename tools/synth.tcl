# Synthesis of sulafat_trk with gatesyn: gatesyn tools/synth.tcl, settings from the environment
set top       $::env(DESIGN_NAME)
set out_dir   $::env(SYNTH_OUT)
set lanes     $::env(LANES)

# Libraries
read_liberty -dont_use [split [string trim [read [open $::env(SYNTH_DONT_USE_FILE)]]] "\n"] $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef -library $lef
}

# Design
# Registers keep their names and stay even where constant or equal, so that the RTL check of sign-off
# pairs every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
foreach file $::env(RTL_FILES) {
    read_rtl -top $top -parameter LANES=$lanes $file
}
set_thread_count $::env(NUM_CORES)

# Constraints, with the synthesis stage margin on top of the setup uncertainty
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_clock_uncertainty -setup [expr {0.4 + $::env(SYNTH_MARGIN)}] [all_clocks]

synthesize -effort medium -stages $out_dir/stages

report_results
report_estimate -path_count 1
report_design_area
report_cell_usage
write_netlist $out_dir/synth.v
