# ============================================================================
# fastroute.tcl  Signal layers and placement-time routing capacity
# ============================================================================

# Signals stay below TopMetal1, which with Metal5 carries the grid.
set_routing_layers -signal Metal2-Metal5

# Read by the placer's routability mode as well as by early estimates
set_global_routing_layer_adjustment Metal2-Metal5 0.3
