# ------------------------------------------------------------------------------
# layers.tcl: routing layers and global-route capacity
# ------------------------------------------------------------------------------

# The top routes on M2 to M8; M9 carries power only.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Below M8, the top's buses cross the slices on M6 only, in the band that
# each slice leaves open over its SRAM row. Those runs are long and straight,
# so M6 gives up less of its capacity than the other layers.
set_global_routing_layer_adjustment M6 $::env(TOP_M6_ADJUSTMENT)

# The platform gives M8 no resistance. Its figure is the extraction rules'
# sheet value; its capacitance is taken as M7's, at a wider pitch.
set_layer_rc -layer M8 -resistance 8.44656E-03 -capacitance 1.47030E-01
