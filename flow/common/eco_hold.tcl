# ------------------------------------------------------------------------------
# eco_hold.tcl: timing repair on the routed database
# ------------------------------------------------------------------------------

# Sourced before the final database is written. The routed layout is
# extracted, timing is repaired on those parasitics, and only the nets whose
# pins were added, resized or moved are routed again.

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) 6_eco_before.spef]
write_spef $spef
read_spef $spef

puts "Before the repair on the routed database:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]

# Each cell's master and place before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Existing cells stay where they are while the new ones are legalized. The
# incremental route needs the level's own layer capacities.
source $::env(ECO_LAYERS_TCL)
global_route -start_incremental
remove_fillers
repair_timing -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of added, resized or moved cells lose their wires.
set touched [dict create]
set changed [dict create added 0 resized 0 moved 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set state [list $master [$inst getLocation]]
  if {![dict exists $before $name]} {
    dict incr changed added
  } elseif {[lindex [dict get $before $name] 0] ne $master} {
    dict incr changed resized
  } elseif {[dict get $before $name] ne $state} {
    dict incr changed moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "Cells [dict get $changed added] added, [dict get $changed resized] resized, [dict get $changed moved] moved"
puts "Nets routed again: [dict size $touched]"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion

if {[dict size $touched]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
}
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
puts "After the repair on the routed database:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
