# ECO NET LAYERS
# laypnr's set_net_routing holds the nets that the metal-only ECO routes again to the layers up to
# ECO_TOP_LAYER, in global and detailed routing alike, so the masks above it stay as they were.
set_net_routing -layers $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER) $::eco_routed
puts "eco route layers: [llength $::eco_routed] nets on $::env(MIN_ROUTING_LAYER) to $::env(ECO_TOP_LAYER)"
