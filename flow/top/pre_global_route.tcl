# Global route settings of the route stage (PRE_GLOBAL_ROUTE_TCL)
#
# The platform derates every routing layer's capacity by 25% for global
# routing. The trial route at the end of the clock tree stage converges with
# that in about 20 extra iterations, but after the repair on it (about 75
# slew and 150 hold buffers, many of them in the row channel) the route
# stage's global route in top-a14d stalled at about 450 overflowing gcells
# from the 20th extra iteration to the 43rd, nearly all of them single
# tracks in the channel between x 290 and 400 um (congestion-40.rpt), and was
# stopped. The route stage derates by 15% instead, which gives the channel's
# gcells about three more tracks each. The trial route at the end of the
# clock tree stage sources this file too, so that it takes the same detours
# as the route stage and the repeaters placed along them (detour_buffers.tcl)
# lie where the route stage's wires go.
# The layer range goes under a name of its own, which the flow does not erase
# in the clock tree stage.
set_global_routing_layer_adjustment $::env(TOP_ROUTE_LAYERS) 0.15
