# laypnr's own commands that the flow's scripts call, under names of the project's

# Keeps a net's next route on the given layers (laypnr's set_net_routing)
proc route_net_on_layers {net_name layers} {
    set_net_routing -layers $layers [get_nets $net_name]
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
