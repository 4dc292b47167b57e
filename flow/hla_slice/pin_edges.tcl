# ------------------------------------------------------------------------------
# pin_edges.tcl: M5 keep-out along each SRAM's pin edge
# ------------------------------------------------------------------------------

# The SRAMs block M1 to M4 whole, so a net can drop from M5 to a pin only in
# the channel. The global router's gcells (0.57 um) do not follow the macro
# edges, and where a gcell lay almost wholly over a macro but held its pins
# (bank 2's east edge, 8 nm short of a gcell boundary), its M5 tracks over
# the macro counted as free and the detailed router reached them by M4 jogs
# inside the macro: S14's 38 shorts at x = 74.3 to 74.66 um. M5 is therefore
# closed over a band inside each pin edge, between the supply straps.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set layer [$tech findLayer M5]
set depth [expr {round($::env(SLICE_PIN_EDGE_KEEPOUT_UM) * $units)}]

set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer && ![$box isVia] && [$box getDY] > [$box getDX]} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}
set straps [lsort -integer -index 0 $straps]

# ==============================================================================
# Bands
# ==============================================================================

set count 0
set edges 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]

  # pin side from the signal pins' shapes
  set pin_x 0.0
  set pins  0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + [$pin_box xMin] + [$pin_box xMax]}]
    incr pins 2
  }
  if {$pins == 0} {
    continue
  }
  if {$pin_x / $pins < ([$box xMin] + [$box xMax]) / 2.0} {
    set low  [$box xMin]
    set high [expr {[$box xMin] + $depth}]
  } else {
    set low  [expr {[$box xMax] - $depth}]
    set high [$box xMax]
  }
  incr edges

  set x $low
  foreach strap $straps {
    lassign $strap strap_low strap_high strap_bottom strap_top
    if {$strap_high <= $low || $strap_low >= $high || $strap_top <= [$box yMin] || $strap_bottom >= [$box yMax]} {
      continue
    }
    if {$strap_low > $x} {
      odb::dbObstruction_create $block $layer $x [$box yMin] $strap_low [$box yMax]
      incr count
    }
    set x [expr {max($x, $strap_high)}]
  }
  if {$x < $high} {
    odb::dbObstruction_create $block $layer $x [$box yMin] $high [$box yMax]
    incr count
  }
}

puts [format "Pin edges: %d SRAM edges, M5 closed %.2f um inside each, %d obstructions" \
  $edges $::env(SLICE_PIN_EDGE_KEEPOUT_UM) $count]
