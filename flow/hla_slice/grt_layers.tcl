# ------------------------------------------------------------------------------
# grt_layers.tcl: global-route capacity with scan
# ------------------------------------------------------------------------------

source flow/hla_slice/layers.tcl

# Placement keeps the 0.20 of layers.tcl. With scan flops and their hold
# buffers the neck north of the last bank grew from 2,108 to 2,319 congested
# gcells between rounds 10 and 20 at 0.20, so global routing counts more of
# each layer and leaves the rest to the detailed router.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
