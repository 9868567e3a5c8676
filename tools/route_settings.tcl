# CLOCK LAYERS
# laypnr's set_routing_layers -clock binds only the nets of a tree that reach no register, so the
# leaves would route on the signal layers. Every net of the trees gets the clock layers here, and
# nets behind later buffers take them over.
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}
set_net_routing -layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) [get_nets $clock_nets]
puts "clock layers: [llength $clock_nets] nets on $::env(MIN_CLK_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
