source [file join $::env(TIMC_ROOT) flow/lib/route_layers.tcl]

# The north lanes cross the south lanes on TopMetal1, and the hub above the PHY is the strip's
# only west-east passage, so the top keeps less of Metal2 and Metal3 in reserve than the lane.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.0
