# ------------------------------------------------------------------------------
# insertion.tcl: the routed slice's insertion delay at its data ports
# ------------------------------------------------------------------------------

# Prints the clock latency of the registers next to the slice's data ports
# (reached from an input through buffers and inverters, or driving an
# output through them), one corner a session, on the final database with
# its extracted parasitics. scan_en and test_mode reach every flop through
# their trees and are left out. The top's tree takes the median at each
# corner as the slice's insertion (TOP_SLICE_INSERTION_* in
# flow/hla_top/config.mk).
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::env(SIGNOFF_MODE) flow
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef
source /opt/signoff/sdc.tcl

set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set block [ord::get_db_block]

source flow/hla_slice/port_registers.tcl
set registers [dict create]
foreach name [port_registers $block] {
  dict set registers $name 1
}

set times {}
dict for {pin corners} $latencies {
  if {[dict exists $registers [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
    lappend times [expr {1e12 * [lindex [dict values $corners] 0]}]
  }
}
if {[llength $times] == 0} {
  error "insertion.tcl: no port register found"
}
set times [lsort -real $times]
set count [llength $times]
puts [format "Insertion at %s: %d port registers, median %.1f ps (%.1f to %.1f)" $corner $count \
  [lindex $times [expr {$count / 2}]] [lindex $times 0] [lindex $times end]]
