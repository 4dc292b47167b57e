# ------------------------------------------------------------------------------
# cts_relocate.tcl: tree buffers moved beside their loads
# ------------------------------------------------------------------------------

# The tree builder places its buffers on a grid that ignores the SRAMs and
# the slices, and the legalizer then pushes a buffer that lands on a macro
# to the nearest free site, often on the far side from its sinks. Such leaf
# nets were routed round the macro on M2 and M3 (270 um for a 53-um net,
# 185 ps of wire and 556 ps of slew at FF on the slice's global route).
# Each tree buffer is moved, from the leaves upwards, to the load nearest
# the median of its loads, so that a net crosses a macro only at the level
# whose loads lie on both sides of it.

set block [ord::get_db_block]

proc tree_buffer {inst} {
  set name [$inst getName]
  return [expr {[regexp {(^|/)(clkbuf|delaybuf)_} $name] &&
                [regexp {^BUF} [[$inst getMaster] getName]]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A macro's clock pin lies on its edge, far from its centre.
proc pin_centre {iterm} {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return [centre $inst]
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Loads of each tree buffer, with the tree buffers among them
set pending {}
foreach inst [$block getInsts] {
  if {![tree_buffer $inst]} {
    continue
  }
  set loads {}
  set dummies {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match clkload* [$load getName]]} {
      lappend dummies $load
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads]} {
    dict set pending [$inst getName] [list $inst $loads $dummies]
  }
}

# Leaves first, then each buffer once all of its buffer loads have moved
set moved 0
set total 0.0
while {[dict size $pending]} {
  set ready {}
  dict for {name entry} $pending {
    lassign $entry inst loads dummies
    set waiting 0
    foreach load $loads {
      if {[dict exists $pending [[$load getInst] getName]]} {
        set waiting 1
        break
      }
    }
    if {!$waiting} {
      lappend ready $name
    }
  }
  if {![llength $ready]} {
    error "cts_relocate: the tree has a loop among [dict size $pending] buffers"
  }
  foreach name $ready {
    lassign [dict get $pending $name] inst loads dummies
    set xs {}
    set ys {}
    foreach load $loads {
      lassign [pin_centre $load] x y
      lappend xs $x
      lappend ys $y
    }
    set mx [median $xs]
    set my [median $ys]
    set best ""
    set best_distance 0
    foreach load $loads x $xs y $ys {
      set distance [expr {abs($x - $mx) + abs($y - $my)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
    lassign [centre $inst] old_x old_y
    lassign $best x y
    set master [$inst getMaster]
    set new_x [expr {$x - [$master getWidth] / 2}]
    set new_y [expr {$y - [$master getHeight] / 2}]
    set shift [expr {abs($x - $old_x) + abs($y - $old_y)}]
    if {$shift > 0} {
      $inst setLocation $new_x $new_y
      foreach dummy $dummies {
        $dummy setLocation $new_x $new_y
      }
      incr moved
      set total [expr {$total + $shift}]
    }
    dict unset pending $name
  }
}

set units [$block getDbUnitsPerMicron]
puts [format "Tree buffers moved to their loads: %d, %.0f um in all" $moved [expr {$total / $units}]]
detailed_placement
