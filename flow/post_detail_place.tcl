# Placement stage margin
# The stock flow repairs setup only once the tree is built. Repairing here as well, with ideal clocks, lets
# the placed design meet its own stage margin, and leaves the tree's repair the clock's share alone.
source [file join [file dirname [info script]] stage_repair.tcl]
journal_start placement $::env(RESULTS_DIR)/3_place.repairs
estimate_parasitics -placement
set ::env(SETUP_SLACK_MARGIN) $::env(MARGIN_PLACEMENT)
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
journal_step placement.setup

# Shift mode
# The functional mode is repaired alone first, and both modes then. Repaired together in one call, the
# cells came out differently sized although the shift mode met its margin, and the tree built on that
# placement reached ready_q 0.25 ns later (3.05 ns). A shift path under the margin is still repaired here.
load_modes $::env(FLOW_SDC) [file join [file dirname $::env(FLOW_SDC)] shift.sdc] {estimate_parasitics -placement}
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
journal_step placement.setup

# Hold, last
# Only misses are mended here (margin 0), as the flow's scoping of HOLD_SLACK_MARGIN to the later stages
# already had it in r25: before the tree the clocks are ideal, and the tree's own skew decides which paths
# need the 0.15 ns margin, which the clock-tree stage and every stage after it repair to. In r25 this step
# added no cell.
set ::env(HOLD_SLACK_MARGIN) 0
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement
journal_step placement.hold
check_hold placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
