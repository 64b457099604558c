# ============================================================================
# global_route.tcl  Layer adjustments for global routing
# ============================================================================

# Metal2 is kept clear for pin access, which shortens detailed routing.
# Set here rather than for placement, where the same figures inflate cells.
# At 0.5 on Metal3, three gcells over the context loop's compare stayed one
# track over capacity after 30 iterations (run 07), so Metal3 keeps 55%.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4-Metal5 0.15
