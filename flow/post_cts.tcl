# Port budgets count from the built tree, so the constraints are read again once it exists
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# core_clk trunk: pads ahead of the early gates and taps
source [file join [file dirname [info script]] clock_balance.tcl]

# Clock-tree stage margin, both modes
source [file join [file dirname [info script]] stage_repair.tcl]
journal_start clock_tree $::env(RESULTS_DIR)/4_cts.repairs
load_modes $::env(FLOW_SDC) [file join [file dirname $::env(FLOW_SDC)] shift.sdc] {estimate_parasitics -placement}
set ::env(SETUP_SLACK_MARGIN) $::env(MARGIN_CLOCK_TREE)
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
journal_step clock_tree.setup

# Hold, last
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement
journal_step clock_tree.hold
check_hold clock_tree
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

source [file join [file dirname [info script]] spares.tcl]
