# ------------------------------------------------------------------------------
# abstract.tcl: slice abstract with the M6 corridor open
# ------------------------------------------------------------------------------

# The stock abstract blocks every occupied layer over the whole block. Here
# M1 to M5 are blocked whole, and M6 everywhere but the corridor band, where
# only the supply straps remain, as pins.

read_db $::env(RESULTS_DIR)/6_final.odb

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set units  [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set name   [$block getName]
set top    [$tech findLayer M6]

proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc rect {box} {
  return "RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
}

# corridor band from the obstructions that span the die on M6
set band_low  [$die yMax]
set band_high [$die yMin]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $top && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    set band_low  [expr {min($band_low,  [$box yMin])}]
    set band_high [expr {max($band_high, [$box yMax])}]
  }
}
if {$band_low >= $band_high} {
  error "abstract.tcl: no M6 corridor in the database"
}

# ==============================================================================
# Header and pins
# ==============================================================================

set lef [open $::env(RESULTS_DIR)/$name.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $name"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $name 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
puts $lef "  SYMMETRY X Y ;"

set directions {INPUT INPUT OUTPUT OUTPUT INOUT INOUT FEEDTHRU INOUT}
foreach bterm [$block getBTerms] {
  set pin [$bterm getName]
  puts $lef "  PIN $pin"
  puts $lef "    DIRECTION [dict get $directions [$bterm getIoType]] ;"
  puts $lef "    USE [$bterm getSigType] ;"
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    foreach box [$bpin getBoxes] {
      puts $lef "      LAYER [[$box getTechLayer] getName] ;"
      puts $lef "        [rect $box]"
    }
    puts $lef "    END"
  }
  puts $lef "  END $pin"
}

# ==============================================================================
# Obstructions
# ==============================================================================

set width  [um [$die dx]]
set height [um [$die dy]]
puts $lef "  OBS"
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set level [$layer getRoutingLevel]
  if {$level < 1 || $level > [$top getRoutingLevel]} {
    continue
  }
  puts $lef "    LAYER [$layer getName] ;"
  if {$layer ne $top} {
    puts $lef "      RECT 0 0 $width $height ;"
    continue
  }
  if {$band_low > [$die yMin]} {
    puts $lef "      RECT 0 0 $width [um $band_low] ;"
  }
  if {$band_high < [$die yMax]} {
    puts $lef "      RECT 0 [um $band_high] $width $height ;"
  }
}
puts $lef "  END"
puts $lef "END $name"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

puts [format "Abstract: %s.lef, %s x %s um, M6 open from %s to %s um" \
  $name $width $height [um $band_low] [um $band_high]]
