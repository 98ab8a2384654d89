# Port budgets count from the built tree, so the constraints are read again once it exists
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock-tree stage margin
set ::env(SETUP_SLACK_MARGIN) $::env(MARGIN_CLOCK_TREE)
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

source [file join [file dirname [info script]] spares.tcl]
