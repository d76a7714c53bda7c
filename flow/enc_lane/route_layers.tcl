# Clock nets stay on M4 and above, where the wire resistance is at most 20 ohm/um, as
# the tree was estimated on M5. M2 and M3 have 36 to 46.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
