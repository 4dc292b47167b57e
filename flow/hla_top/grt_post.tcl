# ------------------------------------------------------------------------------
# grt_post.tcl: overflow, repair and clock report after global route
# ------------------------------------------------------------------------------

source $::env(TOP_FLOW_DIR)/corridor.tcl
source $::env(TOP_FLOW_DIR)/congestion.tcl
source $::env(TOP_FLOW_DIR)/summary.tcl
source $::env(TOP_FLOW_DIR)/clock_report.tcl

set stem $::env(REPORTS_DIR)/5_1_grt
if {![info exists ::top_route_overflow]} {
  error "grt_post: no overflow report from the full route (grt_pre.tcl)"
}
set overflow $::top_route_overflow

# Setup is repaired on the route's parasitics and the changes are routed
# incrementally, which stops on any overflow. With overflow left, the route
# is only timed. The shared step (flow/common/grt_post.tcl) also cuts the
# tree builder's delay chains back to the routed mean. At the top the
# registers' mean at SS fell from 698.5 ps after the tree to 614.6 ps on
# the route, most of it where two buffers were cut ahead of 7,258
# registers, while the slices' feeds stayed as padded, so their port
# registers came 73 to 126 ps late (T15). The top's branches and feeds are
# balanced in the tree step (cts_post.tcl), so nothing is cut here.
if {$overflow == 0} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
  estimate_parasitics -global_routing
  repair_timing_helper {*}[env_var_or_empty GRT_REPAIR_ARGS]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
} else {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
  estimate_parasitics -global_routing
  puts "Global route keeps $overflow of overflow: no repair"
}

source flow/common/supplies.tcl

write_timing_summary $stem
write_clock_report ${stem}_clock_skew.txt
