# ------------------------------------------------------------------------------
# grt_post.tcl: clock balance and repair on the global route
# ------------------------------------------------------------------------------

# Routed clock wires run slower than the tree builder's estimate, and not by
# the same amount on every branch. The port delays are taken again from the
# mean arrival on the routed guides, the delay chains are cut back to it,
# and timing is repaired once more.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -global_routing

# Repair comes before the balance, whose cuts edit the database outside the
# resizer and leave its parasitics inconsistent (EST-0104). GRT_REPAIR_ARGS
# can hold the repair to setup, leaving hold to the routed database.
repair_timing_helper {*}[env_var_or_empty GRT_REPAIR_ARGS]

set ::balance_parasitics -global_routing
source flow/common/cts_balance.tcl

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
