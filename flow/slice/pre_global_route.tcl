# Global route settings

# Keep clock nets on M4 to M6
# The floorplan script rebuilds the rows and tracks after the platform's routing settings, and
# the tree was built for clock wires on these layers.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
