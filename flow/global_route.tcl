# Layer adjustments for global routing of a flat block with six SRAMs; set here so that the placer
# does not inflate cells by them.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
source [file join [file dirname [info script]] padding.tcl]

# Global-route stage margin
set ::env(SETUP_SLACK_MARGIN) $::env(MARGIN_GLOBAL_ROUTE)
