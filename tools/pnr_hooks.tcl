# laypnr's own commands that the flow's scripts call, under names of the project's

# Keeps a net's next route on the given layers (laypnr's set_net_routing)
proc route_net_on_layers {net_name layers} {
    set_net_routing -layers $layers [get_nets $net_name]
}

# Setup repair of a stage ahead of detailed routing, on the cells of the failing paths alone where the
# level's SETUP_REPAIR_FAILING_PATHS is 1 (flow/config.mk), else the full sizing. Before
# detailed routing laypnr's repair_timing otherwise sizes every cell of the design together once any end
# misses the margin (RSZ-9969), most of them on paths that met: at run r40's placement 24 ends missed
# 0.95 ns, and the repair resized 25,193 cells, added 6,624 buffers and took 2,913 out. With -few_cells
# the same placement took 130 resized cells and 110 buffers, and the base's standard cells came to
# 37.984 mW on the sign-off workload against 39.575 mW (trial S12-3, runs/closure_r42.rst).
proc repair_setup_stage {} {
    if {![info exists ::env(SETUP_REPAIR_FAILING_PATHS)] || $::env(SETUP_REPAIR_FAILING_PATHS) ni {0 1}} {
        error "repair_setup_stage: SETUP_REPAIR_FAILING_PATHS is not 0 or 1"
    }
    if {$::env(SETUP_REPAIR_FAILING_PATHS)} {
        repair_timing_helper -setup -few_cells
    } else {
        repair_timing_helper -setup
    }
}

# Hold repair to the margin and no further: by default laypnr's repair_timing -hold also pads ends that
# already meet the margin (in r31 the ECO stage added 461 cells, where 3 ends missed the margin). laypnr's
# repair_timing takes no list of hold cells, so the set-up's hold-fix list is given through the
# don't-use bars of with_hold_fix_cells (flow/stage_repair.tcl).
proc repair_hold_stage {} {
    with_hold_fix_cells repair_timing_helper -hold -hold_missed_only
}

proc repair_hold_eco {margin} {
    with_hold_fix_cells repair_timing -hold -hold_margin $margin -match_cell_footprint -hold_missed_only -verbose
}
