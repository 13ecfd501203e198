# ==========================================================================
# fastroute.tcl: routing layers and a mild global-route reserve
# ==========================================================================
# The placer reads this file too, so the reserve stays small here; the
# router's own reserve per layer is set before global routing.

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
