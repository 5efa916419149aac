# The partition's routing layers: the clock nets' layers (clock_layers.tcl) and the global-route
# adjustments, for the flow's global route (pre_global_route.tcl) and the closing ECO's routes
# (flow/common/eco.tcl).
source flow/common/clock_layers.tcl

# Global-route adjustments: M2 and M3 carried about 80% of shard_r10's first detailed-route pass's
# violations, at 28.9% and 32.9% global-route usage against M5's 12.9%. These values, tried on one
# global route of the rebuilt flow's database, cut M2 demand by 37% and M3 by 21% with no overflow
# (shard_r14_flow). They are set here and not in the floorplan, so that the placer does not inflate
# cells by them; the levelling's own routes in pre_global_route.tcl use them too.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M6 0.15
utl::info FLW 881 "global-route adjustments M2 0.55, M3 0.45, M4 to M6 0.15"
