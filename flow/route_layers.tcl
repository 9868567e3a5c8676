set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CAPACITY
# The platform keeps a quarter of every layer back. M2 keeps that for the pins of the cells, but the
# layers above carry long wires with few vias in their way, and the detailed router found free
# tracks on every gcell edge that went over a quarter there. They keep back the share that the
# level's ROUTING_LAYER_ADJUSTMENT gives.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
