# ------------------------------------------------------------------------------
# layers.tcl: routing layers and global-route capacity
# ------------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The slice has no M6 over its SRAM row and no horizontal layer over the
# macros, so everything between the row consumers and the logic beside the
# ways passes north of the last bank. At the platform's 0.25 that neck kept
# two overflowing gcells after 60 rounds; 0.20 routed it.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
