# ------------------------------------------------------------------------------
# place_repair.tcl: setup repair on the placed top
# ------------------------------------------------------------------------------

source $::env(TOP_FLOW_DIR)/summary.tcl

# The stock placement stage repairs slew and load only. Long runs between
# the middle block and the slices are repaired for setup here, before the
# tree; hold waits for the built tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
estimate_parasitics -placement
source flow/common/supplies.tcl

write_timing_summary $::env(REPORTS_DIR)/3_place
write_area_summary   $::env(REPORTS_DIR)/3_place
