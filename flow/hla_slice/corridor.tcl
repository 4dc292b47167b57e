# ------------------------------------------------------------------------------
# corridor.tcl: M6 kept free over the SRAM row
# ------------------------------------------------------------------------------

# The top routes its long buses across the slice on M6 over the SRAM row.
# Obstructions fill the gaps between the slice's own M6 straps there, so
# that neither router gives that band to a slice net. The straps stay.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set layer [$tech findLayer M6]
set die   [$block getDieArea]

# The band spans the macros that stand on the core's south edge, and the
# ways stacked on them keep the slice's own M6 above it.
set core      [$block getCoreArea]
set band_low  [$die yMax]
set band_high [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == [$core yMin]} {
    set band_low  [expr {min($band_low,  [[$inst getBBox] yMin])}]
    set band_high [expr {max($band_high, [[$inst getBBox] yMax])}]
  }
}
if {$band_low >= $band_high} {
  error "corridor.tcl: no macro row found"
}

set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer && ![$box isVia] && [$box getDX] > [$box getDY]} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
}

set low   $band_low
set count 0
foreach strap [lsort -integer -index 0 $straps] {
  lassign $strap strap_low strap_high
  if {$strap_high <= $band_low || $strap_low >= $band_high} {
    continue
  }
  if {$strap_low > $low} {
    odb::dbObstruction_create $block $layer [$die xMin] $low [$die xMax] $strap_low
    incr count
  }
  set low [expr {max($low, $strap_high)}]
}
if {$low < $band_high} {
  odb::dbObstruction_create $block $layer [$die xMin] $low [$die xMax] $band_high
  incr count
}

set units [$block getDbUnitsPerMicron]
puts [format "M6 corridor: %.2f to %.2f um, %d obstructions between straps" \
  [expr {$band_low / double($units)}] [expr {$band_high / double($units)}] $count]

# ==============================================================================
# SRAM pin edges
# ==============================================================================

source flow/hla_slice/pin_edges.tcl
