# ------------------------------------------------------------------------------
# grt_repair.tcl: repair on the global route's own parasitics, fresh sessions
# ------------------------------------------------------------------------------

# The route stage's own repair runs on placement parasitics (grt_post.tcl),
# since the repair's update of the routes that it changes stopped OpenROAD
# on T23's route. On T25 the route's own parasitics then read -342.4 ps at
# SS at the end of the stage, and a full route of the same database in a
# session of its own read -920.2 ps: the placement estimate does not see
# the route's layers and detours. In such a session the setup repair ran
# to its end on the route's parasitics (-920.2 to -373.9 ps). This step
# therefore runs in two sessions of its own after the stage:
#
#   TOP_GRT_REPAIR_PHASE=repair  full route of 5_1_grt.odb and a setup
#                                repair on its parasitics, then
#                                legalization; 5_1_grt_repaired.odb
#   TOP_GRT_REPAIR_PHASE=route   full route of the repaired database, its
#                                overflow, timing and clocks
#                                (5_1_grt_routed_*); 5_1_grt.odb again
#
# The repair does not route the nets that it changes. The route phase
# routes every net again in full, so that the detailed route reads guides
# that cover the repaired netlist. Both phases route with the
# stage's arguments (GLOBAL_ROUTE_ARGS) and layers (layers.tcl); the slice
# margins that grt_pre.tcl closed are kept in the database. Hold is not
# repaired here (see below), and an error in either session stops the
# stage, which then writes no stamp.

source $::env(SCRIPTS_DIR)/load.tcl
set phase $::env(TOP_GRT_REPAIR_PHASE)
if {$phase eq "repair"} {
  load_design 5_1_grt.odb 5_1_grt.sdc
} elseif {$phase eq "route"} {
  load_design 5_1_grt_repaired.odb 5_1_grt.sdc
} else {
  error "grt_repair.tcl: unknown phase $phase"
}
source $::env(TOP_FLOW_DIR)/legalize.tcl
source $::env(TOP_FLOW_DIR)/layers.tcl
source $::env(TOP_FLOW_DIR)/corridor.tcl
source $::env(TOP_FLOW_DIR)/congestion.tcl
source $::env(TOP_FLOW_DIR)/summary.tcl
source $::env(TOP_FLOW_DIR)/clock_report.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set stem $::env(REPORTS_DIR)/[expr {$phase eq "repair" ? "5_1_grt_repair" : "5_1_grt_routed"}]
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set overflow [write_overflow_report $stem]
puts "Global route overflow ($phase phase): $overflow"
estimate_parasitics -global_routing
write_timing_summary $stem

if {$phase eq "repair"} {
  # Setup only. Buffer removal stays off, as in the stage: it merges two
  # routes. Hold stays with the stage's repair and the ECO on the routed
  # top's extraction: on T25's database the hold repair in this session
  # had not finished its first iteration after 20 minutes (-163.8 ps at
  # csr_rdata[15], 53.1 ns of negative slack at FF), where the setup
  # repair had taken about 10.
  #
  # Nets keep the route's parasitics, and a net that the repair changes is
  # estimated from its Steiner tree, as in the ECO. With the route as the
  # source the resizer read the old route of a net that it had split and
  # stopped (RSZ-0074 on T37: a route to one pin of hop_bins[10]), and the
  # repair's own rerouting of changed nets crashed OpenROAD on T23. The
  # route phase routes every net again in full.
  set options [env_var_or_empty GRT_REPAIR_OPTIONS]
  est::set_parasitics_src placement
  repair_timing -setup -setup_margin $::env(TOP_GRT_SETUP_MARGIN) -repair_tns 100 {*}$options
  detailed_placement
  check_placement
  source flow/common/supplies.tcl
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb
} else {
  write_clock_report ${stem}_clock_skew.txt
  write_guides $::env(RESULTS_DIR)/route.guide
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
}
