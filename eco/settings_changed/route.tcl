# The change's nets routed in the scratch copy, on the layers that the change may use
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(HELD_DEF)

set bottom [lindex $::env(ECO_LAYERS) 0]
set top [lindex $::env(ECO_LAYERS) end]
set_routing_layers -signal $bottom-$top
global_route -guide_file $::env(ECO_DIR)/route.guide -verbose
detailed_route -output_drc $::env(ECO_DIR)/route_drc.rpt -verbose 1

write_def $::env(ROUTED_DEF)
