# ------------------------------------------------------------------------------
# check_floorplan.tcl: placed block against floorplan and scan targets
# ------------------------------------------------------------------------------

# Run by the flow's 'make run', which loads the corners' Liberty and exports
# the flow settings. The targets come in CHECK_* variables.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

set macros {}
set cells  {}
set taps   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
  } else {
    lappend cells $inst
  }
}

# ==============================================================================
# Flow settings
# ==============================================================================

set targets [dict create \
  MAX_ROUTING_LAYER $::env(CHECK_TOP_LAYER) \
  IO_PLACER_H       $::env(CHECK_PIN_LAYER)]
dict for {name value} $targets {
  if {![info exists ::env($name)] || $::env($name) ne $value} {
    fail "setting $name is [expr {[info exists ::env($name)] ? $::env($name) : {unset}}], not $value"
  }
}
lassign $::env(CHECK_HALO) halo_x halo_y
if {$::env(MACRO_ROWS_HALO_X) < $halo_x || $::env(MACRO_ROWS_HALO_Y) < $halo_y} {
  fail "setting of the macro keep-out is under $halo_x x $halo_y um"
}

# ==============================================================================
# Utilization
# ==============================================================================

# Standard cells, taps and macros over the core.
set area 0
foreach inst [concat $macros $cells $taps] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
lassign $::env(CHECK_UTILIZATION) low high
puts [format "utilization %.1f%% (core %s x %s um)" \
  [expr {100 * $utilization}] [um [$core dx]] [um [$core dy]]]
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.3f lies outside %s to %s" $utilization $low $high]
}

# ==============================================================================
# Macros and keep-outs
# ==============================================================================

# Every SRAM sits on the south edge of the core, R0 or MY, or stands on one
# that does, in the same column and orientation, clear of its keep-out. Its
# pin edge (west in R0, east in MY) faces a channel, and two macros closer
# than a channel turn their backs to each other.
set site  [[[lindex [$block getRows] 0] getSite] getWidth]
set pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set channel [expr {round($::env(CHECK_CHANNEL_MIN) * $units)}]

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY}} {
    fail "macro $name is $orientation, not R0 or MY"
  }
  if {[$box yMin] != [$core yMin]} {
    set base ""
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box yMin] == [$core yMin] &&
          [$other_box xMin] == [$box xMin] && [$other_box xMax] == [$box xMax]} {
        set base $other
      }
    }
    if {$base eq ""} {
      fail "macro $name is neither on the south edge of the core nor on a macro there"
    } elseif {[$base getOrient] ne $orientation} {
      fail "macro $name is $orientation on [$base getName], which is [$base getOrient]"
    } elseif {[$box yMin] - [[$base getBBox] yMax] < 2 * round($::env(MACRO_ROWS_HALO_Y) * $units)} {
      fail "macro $name stands within the keep-out of [$base getName]"
    }
  }
  if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $pitch} {
    fail "macro $name is off the placement grid"
  }
  if {$orientation eq "R0"} {
    set room [expr {[$box xMin] - [$core xMin]}]
  } else {
    set room [expr {[$core xMax] - [$box xMax]}]
  }
  if {$room < $channel} {
    fail "macro $name faces the core edge across [um $room] um, under a channel"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {$orientation eq "R0"} {
      set gap [expr {[$box xMin] - [$other_box xMax]}]
    } else {
      set gap [expr {[$other_box xMin] - [$box xMax]}]
    }
    if {$gap >= 0 && $gap < $channel && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name faces [$other getName] across [um $gap] um, under a channel"
    }
  }
}

# no cell inside a keep-out
set halo_x [expr {round($halo_x * $units)}]
set halo_y [expr {round($halo_y * $units)}]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x_low  [expr {[$box xMin] - $halo_x}]
  set x_high [expr {[$box xMax] + $halo_x}]
  set y_low  [expr {[$box yMin] - $halo_y}]
  set y_high [expr {[$box yMax] + $halo_y}]
  foreach cell [concat $cells $taps] {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x_low && [$cell_box xMin] < $x_high &&
        [$cell_box yMax] > $y_low && [$cell_box yMin] < $y_high} {
      incr intruders
      if {$intruders <= 5} {
        fail "cell [$cell getName] lies in the keep-out of [$inst getName]"
      }
    }
  }
}

# ==============================================================================
# Taps
# ==============================================================================

# Every row holds a tap, and every cell lies within reach of one in its row.
set reach [expr {round($::env(CHECK_TAP_DISTANCE) * $units)}]
set row_taps {}
foreach tap $taps {
  dict lappend row_taps [lindex [$tap getLocation] 1] [$tap getBBox]
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $row_taps [$box yMin]]} {
    foreach tap_box [dict get $row_taps [$box yMin]] {
      if {[$tap_box xMin] >= [$box xMin] && [$tap_box xMax] <= [$box xMax]} {
        set found 1
      }
    }
  }
  if {!$found} {
    incr bare
  }
}
if {$bare} {
  fail "$bare rows hold no tap"
}
set far 0
foreach cell $cells {
  set box [$cell getBBox]
  set y [lindex [$cell getLocation] 1]
  set near 0
  if {[dict exists $row_taps $y]} {
    foreach tap_box [dict get $row_taps $y] {
      set distance [expr {max([$tap_box xMin] - [$box xMax], [$box xMin] - [$tap_box xMax], 0)}]
      if {$distance <= $reach} {
        set near 1
        break
      }
    }
  }
  if {!$near} {
    incr far
  }
}
if {$far} {
  fail "$far cells lie beyond [um $reach] um of a tap in their row"
}

# ==============================================================================
# Pins and layers
# ==============================================================================

set pin_layer    [$tech findLayer $::env(CHECK_PIN_LAYER)]
set supply_layer [$tech findLayer $::env(CHECK_SUPPLY_LAYER)]
set top_level    [[$tech findLayer $::env(CHECK_TOP_LAYER)] getRoutingLevel]
set side         $::env(CHECK_PIN_SIDE)

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fail "pin $name reaches [$layer getName], above $::env(CHECK_TOP_LAYER)"
      }
      if {$type in {POWER GROUND}} {
        if {$layer ne $supply_layer} {
          fail "supply pin $name is on [$layer getName], not $::env(CHECK_SUPPLY_LAYER)"
        }
        continue
      }
      set edge [dict get {east xMax west xMin north yMax south yMin} $side]
      if {[$box $edge] != [$die $edge]} {
        fail "pin $name is not on the $side edge"
      }
      if {$layer ne $pin_layer} {
        fail "pin $name is on [$layer getName], not $::env(CHECK_PIN_LAYER)"
      }
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    fail "pin $name is not placed"
  }
}

# The M6 corridor over the SRAM row is closed to the block's own signals:
# obstructions and supply straps together cover the band across the die.
# The row is the macros on the core's south edge.
set corridor [$tech findLayer $::env(CHECK_CORRIDOR_LAYER)]
set band_low  [$die yMax]
set band_high [$die yMin]
foreach inst $macros {
  if {[[$inst getBBox] yMin] != [$core yMin]} {
    continue
  }
  set band_low  [expr {min($band_low,  [[$inst getBBox] yMin])}]
  set band_high [expr {max($band_high, [[$inst getBBox] yMax])}]
}
set spans {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $corridor &&
      [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    lappend spans [list [$box yMin] [$box yMax]]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $corridor && [$box getDX] > [$box getDY]} {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
}
set covered $band_low
foreach span [lsort -integer -index 0 $spans] {
  lassign $span low high
  if {$low > $covered} {
    break
  }
  set covered [expr {max($covered, $high)}]
}
if {$covered < $band_high} {
  fail "the $::env(CHECK_CORRIDOR_LAYER) corridor is open to the block from [um $covered] um"
}

# ==============================================================================
# Scan
# ==============================================================================

# The chains are stitched later. What exists now: their ports, flops that
# have a scan twin, and test controls that reach no register's data input.
set chains $::env(CHECK_SCAN_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    if {[$block findBTerm $port] eq "NULL"} {
      fail "scan port $port is missing"
    }
  }
}

set macro_masters [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]]
set flops {}
foreach register [all_registers -edge_triggered -cells] {
  if {[get_property $register ref_name] ni $macro_masters} {
    lappend flops $register
  }
}
set unready 0
foreach flop $flops {
  set master [get_property $flop ref_name]
  if {![regexp $::env(CHECK_SCAN_READY) $master]} {
    incr unready
    if {$unready <= 5} {
      fail "flop [get_full_name $flop] ($master) has no scan twin"
    }
  }
}
puts [format "scan: %d flops, %d a chain" [llength $flops] \
  [expr {([llength $flops] + $chains - 1) / $chains}]]

foreach control {scan_en test_mode} {
  set port [get_ports -quiet $control]
  if {[llength $port] == 0} {
    fail "test control $control is missing"
    continue
  }
  # follow buffers and inverters only; the port's net bears its name
  set frontier [get_nets -quiet $control]
  set seen {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[get_full_name $net] in $seen} {
        continue
      }
      lappend seen [get_full_name $net]
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set lib_cell [get_lib_cells -of_objects $cell]
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
          lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } elseif {[get_property $cell ref_name] ne "" && $cell in $flops && [get_property $pin lib_pin_name] eq "D"} {
          fail "$control is registered by [get_full_name $cell]"
        }
      }
    }
    set frontier $next
  }
}

# ==============================================================================
# Verdict
# ==============================================================================

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
