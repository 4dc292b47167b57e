# ------------------------------------------------------------------------------
# cts_post.tcl: constraints on the built tree, then repair
# ------------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers, which is
# known only now, so the SDC is read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# delay buffers of the named cell, before they are moved and counted
if {[env_var_exists_and_non_empty CTS_DELAY_CELL]} {
  set cell [[ord::get_db] findMaster $::env(CTS_DELAY_CELL)]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
      $inst swapMaster $cell
    }
  }
}

source flow/common/cts_relocate.tcl
estimate_parasitics -placement
source flow/common/cts_balance.tcl
if {[env_var_exists_and_non_empty CTS_SIZING_CELLS]} {
  source flow/common/cts_sizing.tcl
}

# The chains are stitched again on the built tree, from late to early clock
# arrivals, so that shifting needs no hold buffers across the tree's skew.
if {[info exists ::env(SCAN_CLOCKS)]} {
  set ::env(SCAN_ARRIVAL_BAND) 20
  source flow/common/scan_stitch.tcl
  unset ::env(SCAN_ARRIVAL_BAND)
  estimate_parasitics -placement
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source flow/common/supplies.tcl
