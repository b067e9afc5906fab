# Flow settings with signals routed up to M9

source flow/config.tcl
set max_routing_layer M9
