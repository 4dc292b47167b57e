# ------------------------------------------------------------------------------
# cts_sizing.tcl: tree buffers sized to the clock slew limit
# ------------------------------------------------------------------------------

# The tree builder sizes its buffers for its own slew target, and branches of
# 11 to 16 leaf buffers over 45 um reached 80 ps at SS on the placement
# estimate. Every tree buffer whose loads see more than the target gets the
# next size up, over a few passes. Run on the built tree, with the slow
# corner's libraries loaded.
set sizes  $::env(CTS_SIZING_CELLS)
set target $::env(CTS_SIZING_SLEW_PS)
set block  [ord::get_db_block]
set db     [ord::get_db]

proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# next size up for every tree buffer whose loads see more than the target
proc size_up {block sizes target} {
  set db [ord::get_db]
  set resized 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set count 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst  [$driver getInst]
      set index [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$index < 0 || $index == [llength $sizes] - 1} {
        continue
      }
      if {[worst_load_slew $net] > $target} {
        $inst swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
        incr count
      }
    }
    if {$count == 0} {
      break
    }
    incr resized $count
    estimate_parasitics -placement
  }
  return $resized
}

set resized [size_up $block $sizes $target]

# A net still over the target is split in two along its longer side, with a
# twin of its driver (same input, same cell) taking the farther half, so that
# no level is added. Wire resistance set those nets' slew: a BUFx24 left
# 15 leaf buffers over 40 by 46 um at 80 ps.
proc load_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

set split 0
for {set round 0} {$round < 2} {incr round} {
  set before $split
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [worst_load_slew $net] <= $target} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [lsearch -exact $sizes [[[$driver getInst] getMaster] getName]] < 0} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] < 4} {
      continue
    }
    set box   [$net getTermBBox]
    set index [expr {[$box dx] >= [$box dy] ? 0 : 1}]
    set keyed {}
    foreach iterm $loads {
      lappend keyed [list [lindex [load_centre [list $iterm]] $index] $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half  [expr {[llength $keyed] / 2}]
    set near  [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 1}]
    set far   [lmap entry [lrange $keyed $half end] {lindex $entry 1}]

    set inst  [$driver getInst]
    set name  [$inst getName]
    set twin  [odb::dbInst_create $block [$inst getMaster] ${name}_split$split]
    set output [odb::dbNet_create $block [$net getName]_split$split]
    $output setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm Y] connect $output
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $output
    }
    lassign [load_centre $far] x y
    $twin setLocation [expr {$x - [[$twin getMaster] getWidth] / 2}] [expr {$y - [[$twin getMaster] getHeight] / 2}]
    $twin setPlacementStatus PLACED
    lassign [load_centre $near] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    incr split
  }
  if {$split > $before} {
    detailed_placement
    estimate_parasitics -placement
    incr resized [size_up $block $sizes $target]
  }
  if {$split == $before} {
    break
  }
}

set over 0
set worst 0.0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set slew [worst_load_slew $net]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $target} {
      incr over
    }
  }
}
puts [format "Tree buffers sized up: %d, split: %d; %d clock nets still over %.0f ps, worst %.1f ps" \
  $resized $split $over $target $worst]
