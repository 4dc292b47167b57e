# ------------------------------------------------------------------------------
# pins.tcl: signal pins on the east edge
# ------------------------------------------------------------------------------

# The slice master faces the middle block with its east edge. Returned rows
# leave at its north end, beside the return buffer above the SRAM row, where
# M6 is open to the block. Requests, decisions and controls use the part
# beside the flow table, above the ways whose backs touch that edge.
set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set die    [$block getDieArea]

set low_row  0
set band_top 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set band_top [expr {max($band_top, [$box yMax])}]
  if {[$box xMax] + 20 * $units > [$die xMax]} {
    set low_row [expr {max($low_row, [$box yMax])}]
  }
}
set clearance $::env(SLICE_PIN_CLEARANCE_UM)
set low    [expr {$low_row / double($units) + $clearance}]
set middle [expr {$band_top / double($units) + $clearance}]
set high   [expr {[$die yMax] / double($units) - 1.0}]

set returns {}
set others  {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match $::env(SLICE_RETURN_PINS) [$bterm getName]]} {
    lappend returns [$bterm getName]
  } else {
    lappend others [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $returns -region [format "right:%.3f-%.3f" $middle $high]
set_io_pin_constraint -pin_names $others  -region [format "right:%.3f-%.3f" $low $middle]
puts [format "Slice pins: %d returns from %.2f to %.2f um, %d others from %.2f um" \
  [llength $returns] $middle $high [llength $others] $low]
