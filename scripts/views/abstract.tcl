# ------------------------------------------------------------------------------
# abstract.tcl: the routed top as a chip's block abstract
# ------------------------------------------------------------------------------

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "abstract.tcl: $name is not set"
  }
  return $::env($name)
}

read_db [setting VIEWS_DB]

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set units  [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set name   [$block getName]
set supply [$tech findLayer [setting VIEWS_SUPPLY_LAYER]]
set top    [$tech findLayer [setting VIEWS_TOP_LAYER]]
if {$supply eq "NULL" || $top eq "NULL"} {
  error "abstract.tcl: no layer $::env(VIEWS_SUPPLY_LAYER) or $::env(VIEWS_TOP_LAYER) in the technology"
}

proc um {value} {
  return [format %.3f [expr {$value / double($::units)}]]
}

proc rect {box} {
  lassign $box x0 y0 x1 y1
  return "RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# ==============================================================================
# Pin shapes
# ==============================================================================

# Signal pins keep every shape. Supply pins keep only their straps on the
# supply layer, where the bumps land; the grid's stubs at the die edge on
# the lower layers are left under the obstructions.
set pins {}
set shapes {}
foreach bterm [$block getBTerms] {
  set use [$bterm getSigType]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$use in {POWER GROUND} && $layer ne $supply} {
        continue
      }
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend boxes [list [$layer getName] $corners]
      dict lappend shapes [$layer getName] $corners
    }
  }
  if {![llength $boxes]} {
    error "abstract.tcl: pin [$bterm getName] has no shape to write"
  }
  lappend pins [list [$bterm getName] [$bterm getIoType] $use $boxes]
}

# ==============================================================================
# Obstructions
# ==============================================================================

# Every routing layer up to the supply layer is obstructed over the whole
# die, except a clearance of one minimum spacing around each pin shape, so
# that the chip's router reaches a pin from outside the die and nowhere else.
# The die less the cleared boxes is cut into rectangles band by band.
proc uncovered {width height boxes} {
  set edges [list 0 $height]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend edges $y0 $y1
  }
  set edges [lsort -integer -unique $edges]
  set bands {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set covered {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$y0 < $high && $y1 > $low} {
        lappend covered [list $x0 $x1]
      }
    }
    set free {}
    set from 0
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span x0 x1
      if {$x0 > $from} {
        lappend free [list $from $x0]
      }
      set from [expr {max($from, $x1)}]
    }
    if {$from < $width} {
      lappend free [list $from $width]
    }
    # A band whose free spans match the band below extends it.
    if {[llength $bands] && [lindex $bands end 2] eq $free} {
      lset bands end 1 $high
    } else {
      lappend bands [list $low $high $free]
    }
  }
  set rects {}
  foreach band $bands {
    lassign $band low high free
    foreach span $free {
      lassign $span x0 x1
      lappend rects [list $x0 $low $x1 $high]
    }
  }
  return $rects
}

set width  [$die dx]
set height [$die dy]
set obstructions {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set level [$layer getRoutingLevel]
  if {$level < 1 || $level > [$supply getRoutingLevel]} {
    continue
  }
  set clearance [$layer getSpacing]
  set cleared {}
  if {[dict exists $shapes [$layer getName]]} {
    foreach box [dict get $shapes [$layer getName]] {
      lassign $box x0 y0 x1 y1
      lappend cleared [list [expr {max(0, $x0 - $clearance)}] [expr {max(0, $y0 - $clearance)}] \
                            [expr {min($width, $x1 + $clearance)}] [expr {min($height, $y1 + $clearance)}]]
    }
  }
  lappend obstructions [list [$layer getName] [uncovered $width $height $cleared]]
}

# ==============================================================================
# LEF
# ==============================================================================

set output [setting VIEWS_OUTPUT]
set lef [open $output w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $name"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $name 0 0 ;"
puts $lef "  SIZE [um $width] BY [um $height] ;"
puts $lef "  SYMMETRY X Y ;"

set directions {INPUT INPUT OUTPUT OUTPUT INOUT INOUT FEEDTHRU INOUT}
foreach pin $pins {
  lassign $pin pin_name io use boxes
  puts $lef "  PIN $pin_name"
  puts $lef "    DIRECTION [dict get $directions $io] ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  foreach box $boxes {
    lassign $box layer corners
    puts $lef "      LAYER $layer ;"
    puts $lef "        [rect $corners]"
  }
  puts $lef "    END"
  puts $lef "  END $pin_name"
}

puts $lef "  OBS"
foreach entry $obstructions {
  lassign $entry layer rects
  puts $lef "    LAYER $layer ;"
  foreach corners $rects {
    puts $lef "      [rect $corners]"
  }
}
puts $lef "  END"
puts $lef "END $name"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

set counts {}
foreach entry $obstructions {
  lassign $entry layer rects
  lappend counts "$layer [llength $rects]"
}
puts [format "abstract.tcl: %s, %s x %s um, %d pins, obstruction rectangles: %s" \
  $output [um $width] [um $height] [llength $pins] [join $counts ", "]]
