source [file join [file dirname [info script]] stage_repair.tcl]
journal_start global_route $::env(RESULTS_DIR)/5_1_grt.repairs

# Test pins
# scan_en and test_mode are held constant in the functional mode, and repair leaves the slew of constant
# nets alone. Their nets are repaired here once with the case analysis lifted, on global-route
# parasitics. The scan_en tree, kept dont_touch until now, is freed for it, since placement has
# moved the flip-flops away from the groups that it was built for.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match scan_en_buffer_* [$inst getName]]} { $inst setDoNotTouch 0 }
}
foreach net [$block getNets] {
    if {[string match scan_en_* [$net getName]]} { $net setDoNotTouch 0 }
}
set test_pins [get_ports {scan_en test_mode}]
global_route -start_incremental
unset_case_analysis $test_pins
estimate_parasitics -global_routing
repair_design -slew_margin $::env(GLOBAL_ROUTE_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 $test_pins
detailed_placement
global_route -end_incremental
journal_step global_route.test_pins

# Spare cells, where the level inserts them here (SPARES_STAGE, flow/config.mk): the plan then sees the
# buffers of the slew repair above
if {$::env(SPARES_STAGE) eq "global_route"} {
    global_route -start_incremental
    source [file join [file dirname [info script]] spares.tcl]
    global_route -end_incremental
    journal_step global_route.spares
} elseif {$::env(SPARES_STAGE) ne "clock_tree"} {
    error "SPARES_STAGE is $::env(SPARES_STAGE), neither clock_tree nor global_route"
}

# Antennas
# Repaired with a 30% margin on the ratio. Nets into the SRAMs count through the gate area that
# the set-up's copy of their LEF gives each input pin.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas
journal_step global_route.antennas

# Global-route stage margin, both modes
# The test-pin repair above changed the case analysis of the functional mode, so both modes are read
# again from their files before timing is repaired once more.
set ::clock_tree_built 1
load_modes $::env(FLOW_SDC) [file join [file dirname $::env(FLOW_SDC)] shift.sdc] {estimate_parasitics -global_routing}
global_route -start_incremental
repair_setup_stage
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
journal_step global_route.setup

# Hold, last
global_route -start_incremental
repair_hold_stage
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
journal_step global_route.hold
check_hold global_route
check_clock_cells global_route
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The flow wrote the guides before this hook, and the stage checks read them.
write_guides $::env(RESULTS_DIR)/route.guide
