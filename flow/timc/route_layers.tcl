source [file join $::env(TIMC_ROOT) flow/lib/route_layers.tcl]

# The north lanes cross the south lanes on TopMetal1, and the hub above the PHY is the strip's
# only west-east passage, 342 um tall, which about 1,260 nets cross. Global routing overflowed
# there at 0.2 on Metal3 and 0.05 on Metal5 and routed it clean with nothing kept in reserve on
# either, so the top keeps none of its horizontal layers back (runs/top-route.rst).
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.0
