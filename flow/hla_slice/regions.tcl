# ------------------------------------------------------------------------------
# regions.tcl: placement regions for the banks and row consumers
# ------------------------------------------------------------------------------

# Regions steer global placement only, and other cells may enter them.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set halo  [expr {round($::env(SLICE_HALO_X_UM) * $units)}]

# ==============================================================================
# Sketch banks
# ==============================================================================

# A sketch bank's read-modify-write logic sits in the half of the shared
# channel that its SRAM's pins face, so that only the old row and a few
# controls leave the channel.

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks $inst
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach bank $banks {
  set name [$bank getName]
  set slash [string first / $name]
  if {$slash < 0} {
    error "regions.tcl: $name lies in no kept module, so its logic cannot be found"
  }
  set owner [string range $name 0 [expr {$slash - 1}]]
  set box   [$bank getBBox]

  # The channel runs from the pin edge to the next macro or the core edge.
  if {[$bank getOrient] eq "MY"} {
    set edge [$box xMax]
    set far  [$core xMax]
    foreach other $macros {
      set left [[$other getBBox] xMin]
      if {$left >= $edge && $left < $far} {
        set far $left
      }
    }
    set x_low  [expr {$edge + $halo}]
    set x_high [expr {($edge + $far) / 2}]
  } else {
    set edge [$box xMin]
    set far  [$core xMin]
    foreach other $macros {
      set right [[$other getBBox] xMax]
      if {$right <= $edge && $right > $far} {
        set far $right
      }
    }
    set x_low  [expr {($edge + $far) / 2}]
    set x_high [expr {$edge - $halo}]
  }

  set region [odb::dbRegion_create $block $owner]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low [$box yMin] $x_high [$box yMax]
  set group [odb::dbGroup_create $region $owner]

  set members 0
  foreach inst [$block getInsts] {
    if {[string first $owner/ [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "Region %s: %d cells in %.2f to %.2f um" $owner $members \
    [expr {$x_low / double($units)}] [expr {$x_high / double($units)}]]
}

# ==============================================================================
# Untouched nets
# ==============================================================================

# The hold is set before the port buffers are inserted, so that the port keeps
# its net, and release_regions.tcl lifts it.
foreach name $::env(SLICE_PLACE_UNTOUCHED_NETS) {
  set_dont_touch [get_nets $name]
}

# ==============================================================================
# Row consumers
# ==============================================================================

# A bank's old row also feeds its part of the return buffer and its BIST
# check, and the bank's bin and depth registers feed its channel. Those cells
# sit north of the macro columns of their pair, over its channel, so that
# each row leaves its channel upwards. The macros let no horizontal wire
# cross the columns below that.
set halo_y [expr {round($::env(SLICE_HALO_Y_UM) * $units)}]

# With the ways stacked, walls of these regions drew columns of congestion
# in the global route wherever they stood (S14a, S14b), so they are left
# out when SLICE_ROW_CELLS is empty.
if {[string trim $::env(SLICE_ROW_CELLS)] eq ""} {
  puts "Regions rows_*: none"
  return
}

# pair of each bank in bank order, and the channel centre of each pair
set pair_of {}
set edges {}
foreach bank [lsort -dictionary [lmap bank $banks {$bank getName}]] {
  set box [[$block findInst $bank] getBBox]
  set pair [expr {[dict size $pair_of] / 2}]
  dict set pair_of [dict size $pair_of] $pair
  dict lappend edges $pair [expr {[[$block findInst $bank] getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
}
set centres [dict map {pair pin_edges} $edges {
  expr {[tcl::mathop::+ {*}$pin_edges] / [llength $pin_edges]}
}]

# top of the macro columns under each pair's channel
set tops {}
dict for {pair pin_edges} $edges {
  set top [$core yMin]
  foreach macro $macros {
    set box [$macro getBBox]
    foreach edge $pin_edges {
      if {[$box xMin] <= $edge && $edge <= [$box xMax]} {
        set top [expr {max($top, [$box yMax])}]
      }
    }
  }
  dict set tops $pair [expr {$top + $halo_y}]
}

set pairs [llength [lsort -unique [dict values $pair_of]]]
set groups {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  set region [odb::dbRegion_create $block rows_$pair]
  $region setRegionType INCLUSIVE
  dict set groups $pair [odb::dbGroup_create $region rows_$pair]
}
set last [dict get $groups [expr {$pairs - 1}]]

# SLICE_ROW_CELLS names each register bus, its bits per bank and the bit
# where bank 0 starts.
set bank_count [llength $banks]
set members 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach entry $::env(SLICE_ROW_CELLS) {
    lassign [concat [split $entry :] 0] bus bits first
    if {[string first "$bus\[" $name] != 0} {
      continue
    }
    scan [string range $name [string length "$bus\["] end] %d index
    if {$index < $first} {
      break
    }
    set bank [expr {(($index - $first) % ($bank_count * $bits)) / $bits}]
    set pair [dict get $pair_of $bank]
    if {[dict exists $groups $pair]} {
      [dict get $groups $pair] addInst $inst
      incr members
    }
    break
  }
}
if {$members == 0} {
  error "regions.tcl: no register of $::env(SLICE_ROW_CELLS) found"
}

# Input logic of a register, back to the first register, macro or port
proc input_cone {inst depth} {
  set cone {}
  set seen [dict create]
  set frontier [list $inst]
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          set source [$driver getInst]
          set master [$source getMaster]
          if {![$driver isOutputSignal] || [$master isBlock] || [$master isSequential] ||
              [dict exists $seen $source] || [$source getGroup] ne "NULL"} {
            continue
          }
          dict set seen $source 1
          lappend cone $source
          lappend next $source
        }
      }
    }
    set frontier $next
  }
  return $cone
}

# The return registers join the last region, at the port side.
set outputs 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach bus $::env(SLICE_ROW_OUTPUTS) {
    if {[string first "$bus\[" $name] == 0} {
      $last addInst $inst
      incr outputs
      break
    }
  }
}
if {$outputs == 0} {
  error "regions.tcl: no register of $::env(SLICE_ROW_OUTPUTS) found"
}

# SLICE_ROW_CONES names registers whose data-input logic joins them, such as
# the BIST's compare of each old row.
set cone_cells 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach entry $::env(SLICE_ROW_CONES) {
    lassign [concat [split $entry :] 0] bus bits first
    if {[string first "$bus\[" $name] != 0} {
      continue
    }
    scan [string range $name [string length "$bus\["] end] %d index
    if {$index < $first} {
      break
    }
    set bank [expr {(($index - $first) % ($bank_count * $bits)) / $bits}]
    set group [dict get $groups [dict get $pair_of $bank]]
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
    foreach cell [input_cone $inst $::env(SLICE_CONE_DEPTH)] {
      $group addInst $cell
      incr cone_cells
    }
    break
  }
}

# Each region is sized for its own cells at SLICE_ROW_FILL. The global
# placer keeps every other cell out of a region and packs a full one against
# its walls, so the fill trades the room left outside (at 0.35 the other
# cells no longer fit, GPL-0301) against those walls. The last pair's rows end at the core's east edge, beside the
# return pins, so that only that pair's old rows and the other pairs'
# selected rows cross. The other pairs' regions are centred on their
# channels. At 62% full, the first pair's region above the stacked ways
# drew three walls of congestion in the global route (S14a).
dict for {pair group} $groups {
  set area 0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set bottom [dict get $tops $pair]
  set width  [expr {round($area / $::env(SLICE_ROW_FILL) / ([$core yMax] - $bottom))}]
  set centre [dict get $centres $pair]
  if {$pair == $pairs - 1} {
    set x_high [$core xMax]
    set x_low  [expr {max([$core xMin], $x_high - $width)}]
  } else {
    set x_low  [expr {max([$core xMin], $centre - $width / 2)}]
    set x_high [expr {min([$core xMax], $x_low + $width)}]
  }
  set box [list $x_low $bottom $x_high [$core yMax]]
  odb::dbBox_create [$group getRegion] {*}$box
  puts [format "Region rows_%d: %.2f to %.2f um, %d cells of %.1f um2" $pair \
    [expr {[lindex $box 0] / double($units)}] [expr {[lindex $box 2] / double($units)}] \
    [llength [$group getInsts]] [expr {$area / $units / $units}]]
}
puts [format "Regions rows_*: %d row registers, %d output registers, %d cells of input logic" \
  $members $outputs $cone_cells]
