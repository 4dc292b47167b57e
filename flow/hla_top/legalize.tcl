# ------------------------------------------------------------------------------
# legalize.tcl: top displacement limit for every legalization
# ------------------------------------------------------------------------------

# The stock steps after placement legalize with the default limit of 500
# sites, and a delay buffer that the tree builder left over a slice could
# not reach a channel (DPL-0036 on delaybuf_1_tck). For the rest of the
# session a call without arguments takes TOP_LEGALIZE_ARGS.
if {[info commands ::top_stock_detailed_placement] eq ""} {
  rename ::detailed_placement ::top_stock_detailed_placement
  proc ::detailed_placement {args} {
    if {![llength $args]} {
      set args $::env(TOP_LEGALIZE_ARGS)
    }
    uplevel 1 [list ::top_stock_detailed_placement {*}$args]
  }
}
