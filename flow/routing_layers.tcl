# Layer adjustments are left to the global-route step: the placer reads them
# too, and inflated cells for them on a flat block of this kind.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock met3-$::env(MAX_ROUTING_LAYER)
