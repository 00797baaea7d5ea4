# Routing layers and global route capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep a tenth of each layer back for the detailed router, and none of M4 and M6. The macros block M1 to M4,
# so all traffic that leaves a line-buffer channel sideways climbs to M6 at the macro's pin edge, and the
# platform's quarter overflowed there (148 edges, nearly all on M6).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
set_global_routing_layer_adjustment M2 0.05
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M6 0.0
