# ==============================================================================
# global_route_pre.tcl    Layers and capacity for global routing
# ==============================================================================

# Signals use Metal2 to Metal5, and the SRAMs block Metal1 to Metal4, so only
# Metal5 crosses them. Clock nets above the leaves keep to Metal4 and Metal5.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Capacity held back per layer. A crowded Metal2 slows detailed routing far
# more than the same demand on the upper layers.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
