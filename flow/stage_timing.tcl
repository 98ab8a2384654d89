# Setup slack of one stage at the slow corner in functional mode, register paths and port paths apart
read_db $::env(STAGE_ODB)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
source $::env(LAYER_PARASITICS_FILE)
# Clocks are ideal until the tree is built. At the floorplan the cells are not placed yet, so the
# placement estimate sees no wires.
set ideal_clocks [expr {$::env(STAGE) in {floorplan placement}}]
if {!$ideal_clocks} {
    set ::clock_tree_built 1
}
read_sdc $::env(MODE_SDC)
if {!$ideal_clocks} {
    set_propagated_clock [all_clocks]
}
if {$::env(STAGE) eq "global_route"} {
    read_guides $::env(STAGE_GUIDES)
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Synthesis leaves the widest nets (the reset synchronizers' outputs) to the flow, which buffers them at
# placement. They are buffered here too, in this session only, so that the floorplan's figure is that of
# the logic and not of one unbuffered net.
if {$::env(STAGE) eq "floorplan"} {
    repair_design -pre_placement
}

proc worst {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} { return "none" }
    format %.3f [get_property [lindex $paths 0] slack]
}

set registers [all_registers -edge_triggered]
foreach clock {core_clk obs_clk} {
    set clocked [all_registers -clock $clock]
    puts "stage $::env(STAGE) $clock registers [worst -from $registers -to $clocked] \
          ports [worst -to [get_clocks $clock] -through [concat [all_inputs] [all_outputs]]]"
}
report_checks -path_delay max -group_path_count 1 -from $registers -to $registers -digits 3
report_clock_latency -digits 3
