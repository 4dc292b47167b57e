# ------------------------------------------------------------------------------
# pins.tcl: signal pins on the east edge, in a fixed order
# ------------------------------------------------------------------------------

# The slice master faces the middle block with its east edge. Every signal
# pin is placed here at a fixed position, so that the abstract changes only
# when this script does, and the I/O placer finds nothing left to place.
# The pins lie in the band above the macro column at that edge, in the
# order of SLICE_PIN_ORDER from north to south: returned rows nearest the
# return buffer, the decisions and credits, the clock, the requests beside
# the request registers, then the slow controls and scan.
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set units  [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set layer  [$tech findLayer $::env(IO_PLACER_H)]

# ==============================================================================
# Band
# ==============================================================================

set column_top 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] + 20 * $units > [$die xMax]} {
    set column_top [expr {max($column_top, [$box yMax])}]
  }
}
set clearance [expr {round($::env(SLICE_PIN_CLEARANCE_UM) * $units)}]
set low  [expr {$column_top + $clearance}]
set high [expr {[$die yMax] - $clearance}]

# ==============================================================================
# Order
# ==============================================================================

# bit order within a bus, lowest bit southmost
proc bit_of {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> bit]} {
    return $bit
  }
  return 0
}

set signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signals [$bterm getName]
  }
}

set ordered {}
foreach pattern $::env(SLICE_PIN_ORDER) {
  set group {}
  foreach name $signals {
    if {[string match $pattern $name] && [lsearch -exact $ordered $name] < 0} {
      lappend group [list [bit_of $name] $name]
    }
  }
  foreach entry [lsort -integer -decreasing -index 0 [lsort -dictionary -decreasing -index 1 $group]] {
    lappend ordered [lindex $entry 1]
  }
}
set missing [lmap name $signals {expr {[lsearch -exact $ordered $name] < 0 ? $name : [continue]}}]
if {[llength $missing]} {
  error "pins.tcl: no place in SLICE_PIN_ORDER for [llength $missing] pins: [lrange $missing 0 9]"
}

# ==============================================================================
# Positions
# ==============================================================================

# Pins sit on the layer's tracks at a whole number of tracks apart, as wide
# a step as the band allows, and never closer than the placer's minimum.
set grid [$block findTrackGrid $layer]
set track_origin [lindex [$grid getGridPatternY 0] 0]
set track_pitch  [lindex [$grid getGridPatternY 0] 2]
set step [expr {($high - $low) / max(1, [llength $ordered] - 1) / $track_pitch}]
set step [expr {min($step, $::env(SLICE_PIN_MAX_TRACKS))}]
if {$step < $::env(SLICE_PIN_MIN_TRACKS)} {
  error [format "pins.tcl: %d pins need %.2f um of edge, the band holds %.2f um" [llength $ordered] \
    [expr {([llength $ordered] - 1) * $::env(SLICE_PIN_MIN_TRACKS) * $track_pitch / double($units)}] \
    [expr {($high - $low) / double($units)}]]
}
set step [expr {$step * $track_pitch}]

set width [$layer getWidth]
set depth [expr {round($::env(SLICE_PIN_DEPTH_UM) * $units)}]
set y [expr {$high - ($high - $track_origin) % $track_pitch}]
foreach name $ordered {
  place_pin -pin_name $name -layer [$layer getName] -force_to_die_boundary \
    -location [list [expr {[$die xMax] / double($units)}] [expr {$y / double($units)}]] \
    -pin_size [list [expr {$depth / double($units)}] [expr {$width / double($units)}]]
  set y [expr {$y - $step}]
}

puts [format "Slice pins: %d on %s from %.3f to %.3f um, %d tracks apart" [llength $ordered] \
  [$layer getName] [expr {($y + $step) / double($units)}] [expr {$high / double($units)}] \
  [expr {$step / $track_pitch}]]
