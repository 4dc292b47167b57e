# ------------------------------------------------------------------------------
# grt_layers.tcl: global-route capacity with scan
# ------------------------------------------------------------------------------

source flow/hla_slice/layers.tcl

# Placement keeps the 0.20 of layers.tcl. Global routing counts more of
# each layer and leaves the rest to the detailed router. At 0.10, three
# gcells at the east edge of the first row region kept one track too many
# after 30 rounds (total overflow 5, S09), while the layers were used to
# 26% overall, so the router's own advice of a smaller adjustment is taken.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
