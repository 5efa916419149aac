# Clock nets route on the upper layers, which the tree builder and the repairs after it assume when
# they estimate clock wires on M5 (pre_cts.tcl). Routed freely, long leaves of the shard_r08 layout
# ran on M2 and M3 and reached clock-pin slews of 155 to 190 ps at the typical corner.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
utl::info FLW 880 "clock nets on $::env(CLOCK_MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
