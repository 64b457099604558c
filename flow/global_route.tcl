# ============================================================================
# global_route.tcl  Layer adjustments for global routing
# ============================================================================

# Metal2 is kept clear for pin access, which shortens detailed routing.
# Set here rather than for placement, where the same figures inflate cells.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
