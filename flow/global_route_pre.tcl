# ==============================================================================
# global_route_pre.tcl    Layers and capacity for global routing
# ==============================================================================

# Signals use Metal2 to Metal5, and the SRAMs block Metal1 to Metal4, so only
# Metal5 crosses them. Clock nets keep to Metal4 and Metal5. Given Metal2 and
# Metal3 as well, their insertion grew by 0.65 ns at global route (run 8).
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Capacity held back per layer, Metal2 to Metal5 (GRT_ADJUSTMENTS in
# config.mk). A crowded Metal2 slows detailed routing far more than the same
# demand on the upper layers.
foreach layer {Metal2 Metal3 Metal4 Metal5} adjustment $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Repair exceptions
# ------------------------------------------------------------------------------

# The DAC lanes stay out of the repair after global routing, for the reason
# given in clock_tree_post.tcl. The exception is taken off in
# global_route_post.tcl before the constraints are written.
set_false_path -to [get_ports {dac_d[*]}]
