# Synthesis of a level with gatesyn: gatesyn tools/synth.tcl, settings from the environment
set top       $::env(DESIGN_NAME)
set out_dir   $::env(SYNTH_OUT)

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
    read_rtl -top $top $file
}
set_thread_count $::env(NUM_CORES)

# Constraints, with the synthesis stage margin on top of the setup uncertainty
read_sdc -read_dir /opt/signoff -read_dir [pwd] $::env(SYNTH_SDC)
set_clock_uncertainty -setup [expr {0.4 + $::env(SYNTH_MARGIN)}] [all_clocks]
# The residual port is timed from the clock at its pin, so its paths are the depth of the clock tree, a
# register's clock-to-output or setup and a port buffer, which synthesis cannot shorten. On them the
# margin is given back: at 12.5 ns res_ready alone would miss the aim by about 0.8 ns, and gatesyn then
# aims at what is in reach (FLOW-042) and eases the whole clock.
# The budget and the inputs are read from the constraints' text, whose variables stay in read_sdc.
set sdc_file [open $::env(SYNTH_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp {\nset residual_budget ([0-9.]+)\n} $sdc_text -> residual_budget] ||
    ![regexp {\nset residual_inputs \[get_ports \{([^\}]+)\}\]\n} $sdc_text -> residual_inputs]} {
    error "synthesis: the functional constraints give no residual budget or inputs"
}
set_output_delay -clock [get_clocks core_clk] -max [expr {$residual_budget - $::env(SYNTH_MARGIN)}] [get_ports res_ready]
set_input_delay -clock [get_clocks core_clk] -max [expr {$residual_budget - $::env(SYNTH_MARGIN)}] [get_ports $residual_inputs]
puts "synthesis: residual port at [expr {$residual_budget - $::env(SYNTH_MARGIN)}] ns, inputs $residual_inputs"

synthesize -effort medium -stages $out_dir/stages

report_results
report_estimate -path_count 1
report_design_area
report_cell_usage
write_netlist $out_dir/synth.v
