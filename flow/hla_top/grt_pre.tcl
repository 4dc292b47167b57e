# ------------------------------------------------------------------------------
# grt_pre.tcl: layers and slice margins before global route
# ------------------------------------------------------------------------------

source $::env(TOP_FLOW_DIR)/legalize.tcl
source $::env(TOP_FLOW_DIR)/layers.tcl
source $::env(TOP_FLOW_DIR)/corridor.tcl

puts "Slice margin obstructions: [close_slice_margins]"
