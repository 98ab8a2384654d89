# Placement stage margin
# The stock flow repairs setup only once the tree is built. Repairing here as well, with ideal clocks, lets
# the placed design meet its own stage margin, and leaves the tree's repair the clock's share alone.
# Setup repair here and at global route changes only the cells of the paths that miss the stage margin
# (repair_setup_stage, tools/pnr_hooks.tcl). Sizing every cell together for a few failing ends took
# 1.6 mW more on the base's workload: 39.575 mW in r40 against 37.984 mW in trial S12-3, which repaired
# so at the tree step as well (runs/closure_r42.rst).
source [file join [file dirname [info script]] stage_repair.tcl]
journal_start placement $::env(RESULTS_DIR)/3_place.repairs

# The stock detailed-placement step sets no cell list, so the set-up's don't-use list is set here
# before any repair.
set_dont_use $::env(DONT_USE_CELLS)

# res_ready's path
# ready_q drives the port buffer beside the pin, and repair keeps off both nets and the buffer: a hold
# buffer there costs about three times its ff delay at ss, where the port has no time to give, and the
# shift-mode hold is set by the clock instead (flow/clock_balance.tcl).
# ready_q's loads inside the block hang from a buffer of their own, whose net repair may still take.
set ready_register {u_input.ready_q$_DFF_PP0_}
set ready_net [get_nets -of_objects [get_pins $ready_register/Q]]
set port_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports res_ready]] \
    -filter "direction == output"]]
set inside {}
foreach load [get_pins -of_objects $ready_net -filter "direction == input"] {
    if {[get_full_name [get_cells -of_objects $load]] ne [get_full_name $port_buffer]} { lappend inside $load }
}
if {[llength $inside]} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_1 -load_pins $inside -buffer_name ready_inside_buffer \
        -net_name ready_inside
}
set_dont_touch $port_buffer
set_dont_touch [list $ready_net [get_nets -of_objects [get_ports res_ready]]]
estimate_parasitics -placement
set ::env(SETUP_SLACK_MARGIN) $::env(MARGIN_PLACEMENT)
repair_setup_stage
detailed_placement
estimate_parasitics -placement
journal_step placement.setup

# Shift mode
# The functional mode is repaired alone first, and both modes then. Repaired together in one call, the
# cells came out differently sized although the shift mode met its margin, and the tree built on that
# placement reached ready_q 0.25 ns later (3.05 ns). A shift path under the margin is still repaired here.
load_modes $::env(FLOW_SDC) [file join [file dirname $::env(FLOW_SDC)] shift.sdc] {estimate_parasitics -placement}
repair_setup_stage
detailed_placement
estimate_parasitics -placement
journal_step placement.setup

# Hold, last
# Only misses are mended here (margin 0), as the flow's scoping of HOLD_SLACK_MARGIN to the later stages
# already had it in r25: before the tree the clocks are ideal, and the tree's own skew decides which paths
# need the 0.15 ns margin, which the clock-tree stage and every stage after it repair to. In r25 this step
# added no cell.
set ::env(HOLD_SLACK_MARGIN) 0
repair_hold_stage
detailed_placement
estimate_parasitics -placement
journal_step placement.hold

# ready_q at the size with the least clock-to-output into its light load: the scan flip-flop with
# reset at drive 4, which setup repair takes, is 0.15 ns slower at ss than at drive 1 (trial S9-1)
replace_cell [get_cells $ready_register] sky130_fd_sc_hd__sdfrtp_1
detailed_placement
estimate_parasitics -placement
journal_step placement.hold
check_hold placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
