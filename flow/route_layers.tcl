# ------------------------------------------------------------------------------
# route_layers.tcl
# Global routing capacity by layer
# ------------------------------------------------------------------------------

# Crowded Metal2 slows detailed routing most, so the lower layers keep more
# of their tracks in reserve. Set here rather than at the floorplan, since the
# placer would read the same figures as cell inflation.
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.50
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.15
set_routing_layers -signal Metal2-TopMetal1
