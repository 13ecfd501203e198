# ==========================================================================
# global_route_reserve.tcl: per-layer reserve for global routing
# ==========================================================================
# Metal2 carries the cells' pin access, so it keeps most room back. Metal3
# keeps half where Metal5 takes the long horizontal wires, and little where
# it is the only horizontal layer.

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
if {$::env(MAX_ROUTING_LAYER) eq "Metal4"} {
  set_global_routing_layer_adjustment Metal3 0.15
} else {
  set_global_routing_layer_adjustment Metal3 0.5
}
