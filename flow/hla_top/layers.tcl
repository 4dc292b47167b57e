# ------------------------------------------------------------------------------
# layers.tcl: routing layers and global-route capacity
# ------------------------------------------------------------------------------

# The top routes on M2 to M7; M8 and M9 carry power only.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# The top's buses cross the slices on M6 only, in the band that each slice
# leaves open over its SRAM row. Those runs are long and straight, so M6 gives
# up less of its capacity than the other layers.
set_global_routing_layer_adjustment M6 $::env(TOP_M6_ADJUSTMENT)
