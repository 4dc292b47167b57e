# ------------------------------------------------------------------------------
# release_regions.tcl: regions end, the band over the last bank closes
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
# Band over the last bank
# ==============================================================================

# The holder cells of global placement give way to a blockage, which later
# buffers respect too.
if {![info exists ::slice_neck]} {
  error "release_regions.tcl: regions.tcl did not run in this session"
}
set holders 0
foreach inst [$block getInsts] {
  if {[string match neck_holder_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr holders
  }
}
if {$holders == 0} {
  error "release_regions.tcl: no holder cell found over the last bank"
}
set units [$block getDbUnitsPerMicron]
lassign $::slice_neck neck_low neck_bottom neck_high neck_top
odb::dbBlockage_create $block $neck_low $neck_bottom $neck_high $neck_top
puts [format "Band over the last bank: %d holder cells removed, %.2f to %.2f um kept free of cells" \
  $holders [expr {$neck_low / double($units)}] [expr {$neck_high / double($units)}]]

# ==============================================================================
# Untouched nets
# ==============================================================================

foreach name $::env(SLICE_PLACE_UNTOUCHED_NETS) {
  unset_dont_touch [get_nets $name]
}
