# laypnr's own commands that the flow's scripts call, under names of the project's

# Keeps a net's next route on the given layers (laypnr's set_net_routing)
proc route_net_on_layers {net_name layers} {
    set_net_routing -layers $layers [get_nets $net_name]
}
