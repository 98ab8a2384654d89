# Placement stage margin
# The stock flow repairs setup only once the tree is built. Repairing here as well, with ideal clocks, lets
# the placed design meet its own stage margin, and leaves the tree's repair the clock's share alone.
estimate_parasitics -placement
set ::env(SETUP_SLACK_MARGIN) $::env(MARGIN_PLACEMENT)
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
