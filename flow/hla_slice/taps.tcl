# ------------------------------------------------------------------------------
# taps.tcl: tap cells in every row, channels included
# ------------------------------------------------------------------------------

# Rows are cut around the macros, and the keep-out follows the halo.
cut_rows \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 0

set distance 25
place_tapcells -master $::env(TAP_CELL_NAME) -distance $distance

# ==============================================================================
# Channel rows
# ==============================================================================

# The tapper's columns miss rows narrower than their spacing, which are the
# rows of the SRAM pin channels. Each such row gets taps until every site
# lies within the tap distance.
set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set reach  [expr {$distance * $units}]
set width  [$master getWidth]

set taps {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    dict lappend taps [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
  }
}

set added 0
foreach row [$block getRows] {
  set box    [$row getBBox]
  set y      [$box yMin]
  set site   [[$row getSite] getWidth]
  set placed {}
  foreach x [expr {[dict exists $taps $y] ? [dict get $taps $y] : {}}] {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      lappend placed $x
    }
  }

  # walk east, adding a tap wherever no tap reaches the next site
  set positions [lsort -integer $placed]
  set covered [$box xMin]
  set next 0
  while {$covered < [$box xMax]} {
    if {$next < [llength $positions] && [lindex $positions $next] - $reach <= $covered} {
      set covered [expr {max($covered, [lindex $positions $next] + $width + $reach)}]
      incr next
      continue
    }
    set x [expr {min($covered + $reach, [$box xMax] - $width)}]
    set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
    set tap [odb::dbInst_create $block $master "TAP_CHANNEL_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $y
    $tap setPlacementStatus LOCKED
    incr added
    set covered [expr {$x + $width + $reach}]
  }
}
puts "Channel taps: $added added"
