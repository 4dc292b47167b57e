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
# incrementally. The shared step (flow/common/grt_post.tcl) also cuts the
# tree builder's delay chains back to the routed mean. At the top the
# registers' mean at SS fell from 698.5 ps after the tree to 614.6 ps on
# the route, most of it where two buffers were cut ahead of 7,258
# registers, while the slices' feeds stayed as padded, so their port
# registers came 73 to 126 ps late (T15). The top's branches and feeds are
# balanced in the tree step (cts_post.tcl), so nothing is cut here.
#
# The repair runs on a route with overflow too. The incremental route
# after it reads the gcell usage that the stock step's own incremental
# pair (its power recovery) has left, which holds no congestion after
# CUGR's route, so it does not stop (GRT-0232): T15's stage ran it on a
# route with 5,110 of overflow and ended at -104.1 ps, T16's, which
# skipped it there, at -341.1 ps. The overflow stays for the detailed
# router, and the report above keeps its figure.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -global_routing

# The slices' feeds are set to the routed mean first (grt_feeds.tcl),
# so that the repair sees their final latency.
source $::env(TOP_FLOW_DIR)/grt_feeds.tcl
balance_feeds
if {$overflow > 0} {
  puts "Global route keeps $overflow of overflow"
}

# The repair's own update of the routes that it changes crashed OpenROAD
# twice on T23's route (signal 11 in the router's pin access, called by
# updateDirtyRoutes from repair_timing), and no database was left. Setup
# and hold are therefore repaired on placement parasitics inside one
# incremental pair, so that the router sees only legalized cells, and the
# route's parasitics are read again after it. Hold gets its own margin
# (TOP_GRT_HOLD_MARGIN, ps). Buffer removal stays off (GRT_REPAIR_OPTIONS):
# it merges two routes, and CUGR's zero-length segments stopped the
# router's check of a merged route (GRT-0265, T19).
#
# Clock wires are estimated on M5, as in the tree step. At the platform's
# 51 ohm/um the hold repair on T23's route found 5,845 endpoints short and
# put in 6,968 buffers on top of the tree step's 6,455.
report_worst_slack -max -digits 1
set options [env_var_or_empty GRT_REPAIR_OPTIONS]
global_route -start_incremental
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach repair [env_var_or_empty GRT_REPAIR_ARGS] {
  set saved_margin [env_var_or_empty HOLD_SLACK_MARGIN]
  if {$repair eq "-hold" && [env_var_exists_and_non_empty TOP_GRT_HOLD_MARGIN]} {
    set ::env(HOLD_SLACK_MARGIN) $::env(TOP_GRT_HOLD_MARGIN)
  }
  if {[catch {repair_timing_helper $repair {*}$options} message]} {
    puts "Repair $repair stopped early: $message"
  }
  set ::env(HOLD_SLACK_MARGIN) $saved_margin
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# What the hold repair leaves below its margin gets delay cells
# (grt_hold.tcl).
if {[env_var_exists_and_non_empty TOP_HOLD_CHAIN_CELL]} {
  source $::env(TOP_FLOW_DIR)/grt_hold.tcl
  hold_chains $::env(TOP_HOLD_CHAIN_CELL) $::env(TOP_GRT_HOLD_MARGIN) \
    $::env(TOP_HOLD_CHAIN_GUARD) $::env(TOP_HOLD_CHAIN_ROUNDS)
}

source flow/common/supplies.tcl

write_timing_summary $stem
write_clock_report ${stem}_clock_skew.txt
