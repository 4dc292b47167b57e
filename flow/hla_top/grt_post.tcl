# ------------------------------------------------------------------------------
# grt_post.tcl: overflow, repair and clock report after global route
# ------------------------------------------------------------------------------

source $::env(TOP_FLOW_DIR)/corridor.tcl
source $::env(TOP_FLOW_DIR)/congestion.tcl
source $::env(TOP_FLOW_DIR)/summary.tcl
source $::env(TOP_FLOW_DIR)/clock_report.tcl

set stem $::env(REPORTS_DIR)/5_1_grt
set overflow [write_overflow_report $stem]

# The shared step repairs setup, cuts the delay chains back to the routed
# mean and routes the changes incrementally, which stops on any overflow.
# With overflow left, the route is only timed.
if {$overflow == 0} {
  source flow/common/grt_post.tcl
} else {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
  estimate_parasitics -global_routing
  puts "Global route keeps $overflow of overflow: no repair"
}

source flow/common/supplies.tcl

write_timing_summary $stem
write_clock_report ${stem}_clock_skew.txt
