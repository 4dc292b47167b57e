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
# Row consumers
# ==============================================================================

# A bank's old row also feeds its part of the return buffer and its BIST
# check, and the bank's bin and depth registers feed its channel. Those cells
# sit north of the SRAM row, straight above the channel of their pair, so
# that each row leaves its channel upwards. The 84-um macros let no horizontal wire cross
# the row below that.
set band_top [$core yMin]
foreach macro $macros {
  set band_top [expr {max($band_top, [[$macro getBBox] yMax])}]
}
set band_top [expr {$band_top + round($::env(SLICE_HALO_Y_UM) * $units)}]
set width [expr {round($::env(SLICE_ROW_REGION_UM) * $units)}]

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

set groups {}
dict for {pair centre} $centres {
  set x_low  [expr {max([$core xMin], $centre - $width / 2)}]
  set x_high [expr {min([$core xMax], $centre + $width / 2)}]
  set region [odb::dbRegion_create $block rows_$pair]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low $band_top $x_high [$core yMax]
  dict set groups $pair [odb::dbGroup_create $region rows_$pair]
}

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

# SLICE_ROW_CONES names registers whose data-input logic joins them, such as
# the BIST's compare of each old row. The logic is found back to the first
# register, macro or port.
proc input_cone {inst depth} {
  set cone {}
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
              $source in $cone || [$source getGroup] ne "NULL"} {
            continue
          }
          lappend cone $source
          lappend next $source
        }
      }
    }
    set frontier $next
  }
  return $cone
}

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
puts "Regions rows_*: $cone_cells cells of register input logic"

puts [format "Regions rows_*: %d registers above %.2f um" $members [expr {$band_top / double($units)}]]
