# ------------------------------------------------------------------------------
# eco_clock.tcl: clock drivers swapped to a faster flavour
# ------------------------------------------------------------------------------

# The ECO's new route moves clock wires too, and after S15b's it left three
# clock pins at 62.1 ps at SS, over the SDC's 60 ps on clock paths. Each
# tree cell that drives such a pin takes the next faster threshold of the
# same cell, whose layout is the same, so no wire changes. The routed
# slice is timed on the ECO's own extraction (5_eco_after.spef, which
# matches 6_1_fill.odb), and no extraction is made here, since it would
# drop the router's patches from the database that is written.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_after.spef
}

set block  [ord::get_db_block]
set db     [ord::get_db]
set target $::env(SLICE_ECO_CLOCK_SLEW_PS)
set faster {R L L SL}

proc clock_pins_over {block target} {
  set drivers {}
  set worst 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      set slew  [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $target && [$net getFirstOutput] ne "NULL"} {
        dict set drivers [[[$net getFirstOutput] getInst] getName] 1
      }
    }
  }
  return [list [dict keys $drivers] $worst]
}

lassign [clock_pins_over $block $target] drivers worst
puts [format "ECO clock: %d drivers of clock pins over %.0f ps, worst %.1f ps" [llength $drivers] $target $worst]

set swapped 0
for {set pass 0} {$pass < 2 && [llength $drivers]} {incr pass} {
  foreach name $drivers {
    set inst   [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour]} {
      continue
    }
    set cell [$db findMaster $stem[dict get $faster $flavour]]
    if {$cell eq "NULL" || [$cell getWidth] != [[$inst getMaster] getWidth]} {
      continue
    }
    $inst swapMaster $cell
    puts "ECO clock: $name $master to [$cell getName]"
    incr swapped
  }
  lassign [clock_pins_over $block $target] drivers worst
}
puts [format "ECO clock: %d drivers swapped, worst clock pin %.1f ps at SS" $swapped $worst]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
