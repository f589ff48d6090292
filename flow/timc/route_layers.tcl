source [file join $::env(TIMC_ROOT) flow/lib/route_layers.tcl]

# The north lanes cross the south lanes on TopMetal1, and the hub above the PHY is the strip's
# only west-east passage, 342 um tall. Global routing overflowed there by about 2% at 0.3 on
# Metal3 and 0.1 on Metal5, so the top keeps less of its horizontal layers in reserve than the
# lane (runs/top-route.rst).
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.0
