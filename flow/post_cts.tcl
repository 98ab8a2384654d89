# Port budgets count from the built tree, so the constraints are read again once it exists
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# core_clk trunk: pads ahead of the early gates and taps
source [file join [file dirname [info script]] stage_repair.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# Cell journal
journal_start clock_tree $::env(RESULTS_DIR)/4_cts.repairs

# scan_en's branch to the clock gates, before the tree step's repairs
source [file join [file dirname [info script]] scan_enable.tcl]

# ready_q keeps its size from placement (flow/post_detail_place.tcl); flip-flops stay free until the tree
# is built, since the builder stops on one that is not
set_dont_touch [get_cells {u_input.ready_q$_DFF_PP0_}]

# test_mode
# Repaired here as well as at global route (flow/post_global_route.tcl), so that its buffers stand
# before the spare cells are planned. Buffered only at global route, its tree ran up the empty channel
# east of the SRAMs, and three of its buffers lay 300 to 320 um from any spare (run r28). scan_en's tree
# is left as stitched until global route: repaired here as well, it reached the first scan flip-flops
# 0.5 ns earlier, and its hold at the pin's clock edge fell from +0.433 to +0.050 ns at ff (run r29).
set test_mode [get_ports test_mode]
unset_case_analysis $test_mode
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 $test_mode
detailed_placement
estimate_parasitics -placement
journal_step clock_tree.test_pins

# Clock-tree stage margin, both modes
load_modes $::env(FLOW_SDC) [file join [file dirname $::env(FLOW_SDC)] shift.sdc] {estimate_parasitics -placement}
set ::env(SETUP_SLACK_MARGIN) $::env(MARGIN_CLOCK_TREE)
# This repair keeps the full sizing. On the cells of the failing paths alone (repair_setup_stage) it left the
# paths at the margin, and the hold repair below then took sulafat_trk4's core_clk registers to +0.560 ns
# against the stage's 0.65 ns (trial S12-4, runs/closure_r42.rst).
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
journal_step clock_tree.setup

# Hold, last
repair_hold_stage
detailed_placement
estimate_parasitics -placement
journal_step clock_tree.hold
check_hold clock_tree
check_clock_cells clock_tree
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Spare cells, where the level inserts them here (SPARES_STAGE, flow/config.mk)
if {$::env(SPARES_STAGE) eq "clock_tree"} {
    source [file join [file dirname [info script]] spares.tcl]
}
