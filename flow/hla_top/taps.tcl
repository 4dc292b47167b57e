# ------------------------------------------------------------------------------
# taps.tcl: tap cells in every row, channel rows included
# ------------------------------------------------------------------------------

# Rows are cut around the macros by the row halo, and every piece is kept:
# the stock step drops rows shorter than 14 um beside a macro, which would
# leave the slice channels and the west strip without taps. The tap cell
# also ends each row, so that every piece has one.
tapcell \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -distance 25 \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 0

# every row keeps a tap
set block [ord::get_db_block]
set taps  [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set rows    0
set missing 0
foreach row [$block getRows] {
  incr rows
  set box   [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach tap [dict get $taps [$box yMin]] {
      if {[lindex $tap 0] >= [$box xMin] && [lindex $tap 1] <= [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr missing
  }
}
if {$missing} {
  error "taps.tcl: $missing of $rows rows have no tap cell"
}
puts "taps.tcl: each of $rows rows has a tap cell"
