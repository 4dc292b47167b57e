# ------------------------------------------------------------------------------
# release_regions.tcl: placement regions end after global placement
# ------------------------------------------------------------------------------

# The regions only steer global placement. Repair and clock buffers join no
# group, and the legalizer cannot move them out of a narrow channel, so the
# regions are removed once the banks' cells sit in their channels.
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr released
}
puts "Channel regions: $released released after global placement"

# ==============================================================================
# Untouched nets
# ==============================================================================

foreach name $::env(SLICE_PLACE_UNTOUCHED_NETS) {
  unset_dont_touch [get_nets $name]
}
