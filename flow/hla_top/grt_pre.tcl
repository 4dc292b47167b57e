# ------------------------------------------------------------------------------
# grt_pre.tcl: layers and slice margins before global route
# ------------------------------------------------------------------------------

source $::env(TOP_FLOW_DIR)/legalize.tcl
source $::env(TOP_FLOW_DIR)/layers.tcl
source $::env(TOP_FLOW_DIR)/corridor.tcl

puts "Slice margin obstructions: [close_slice_margins]"

# The stage's own route is followed by an incremental route pair (the
# stock power recovery), which leaves the gcell usage empty after CUGR:
# the overflow report read 0 there and 6,756 right after the route, on
# the same database (T15). The report is therefore written right after the
# first full route, for grt_post.tcl to read.
source $::env(TOP_FLOW_DIR)/congestion.tcl
if {[info commands ::top_global_route] eq ""} {
  rename global_route ::top_global_route
  proc global_route {args} {
    set result [uplevel 1 [list ::top_global_route {*}$args]]
    if {"-start_incremental" ni $args && "-end_incremental" ni $args
        && ![info exists ::top_route_overflow]} {
      set ::top_route_overflow [write_overflow_report $::env(REPORTS_DIR)/5_1_grt]
      puts "Global route overflow after the full route: $::top_route_overflow"
    }
    return $result
  }
}
