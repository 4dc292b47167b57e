# ------------------------------------------------------------------------------
# cts_post.tcl: constraints on the built tree, then repair
# ------------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers, which is
# known only now, so the SDC is read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
source flow/common/cts_balance.tcl

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source flow/common/supplies.tcl
