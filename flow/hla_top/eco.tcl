# ------------------------------------------------------------------------------
# eco.tcl: routed top repaired on its extraction
# ------------------------------------------------------------------------------

# Extraction rewrites every wire of the block and drops the router's patches
# (117,401 patch rectangles in T20's route before it, 43 after), and a router
# run after it in the same session found 627,345 violations at 20% of its
# first round. The stage therefore runs this script three times, by
# TOP_ECO_PHASE: "before" and "after" extract and report, and "repair" only
# reads the extraction made before it.

source $::env(SCRIPTS_DIR)/load.tcl
set phase $::env(TOP_ECO_PHASE)
if {$phase eq "after"} {
  load_design 6_1_fill.odb 6_1_fill.sdc
} else {
  load_design 5_route.odb 5_route.sdc
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set started [clock seconds]

proc eco_time {step} {
  puts [format "ECO time: %s at %.1f min" $step [expr {([clock seconds] - $::started) / 60.0}]]
}

# ==============================================================================
# Figures on the flow's extraction
# ==============================================================================

# One extraction serves both corners, since the kit has one set of rules. It
# is read once for each corner: read without a corner, the fast corner kept
# the slow one's parasitics.
proc eco_read_spef {tag} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$tag.spef
  }
}

# Pins over the slew and capacitance limits, counted from the checks'
# report, which stays beside the stage's other reports.
proc eco_electrical {tag corner} {
  set report $::env(REPORTS_DIR)/5_4_eco_${tag}_${corner}_electrical.rpt
  report_check_types -max_slew -max_capacitance -violators -scenes $corner > $report
  set counts {slew 0 capacitance 0}
  set section ""
  set channel [open $report r]
  foreach line [split [read $channel] \n] {
    switch -regexp -- $line {
      {^max slew}        { set section slew }
      {^max capacitance} { set section capacitance }
      {\(VIOLATED\)}     { dict incr counts $section }
    }
  }
  close $channel
  return $counts
}

proc eco_figures {tag} {
  foreach corner $::env(CORNERS) {
    set setup     [sta::worst_slack -corner $corner -max]
    set setup_tns [sta::total_negative_slack -corner $corner -max]
    set hold      [sta::worst_slack -corner $corner -min]
    set hold_tns  [sta::total_negative_slack -corner $corner -min]
    set counts    [eco_electrical $tag $corner]
    puts [format "ECO %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %d pins over slew, %d over capacitance" \
      $tag $corner $setup $setup_tns $hold $hold_tns [dict get $counts slew] [dict get $counts capacitance]]
  }
}

# The router keeps its violations in the database as markers.
proc eco_markers {tag} {
  foreach category [[ord::get_db_block] getMarkerCategories] {
    if {[$category getName] ne "DRC"} {
      continue
    }
    set kinds {}
    foreach kind [$category getMarkerCategories] {
      lappend kinds "[$kind getName] [$kind getMarkerCount]"
    }
    puts "ECO $tag: [$category getMarkerCount] router violations ([join $kinds {, }])"
    return
  }
  puts "ECO $tag: no router violations recorded"
}

if {$phase ne "repair"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco_$phase.spef
  eco_read_spef $phase
  eco_figures $phase
  eco_markers $phase
  eco_time "figures $phase"
  exit
}

set_dont_use $::env(DONT_USE_CELLS)
source $::env(TOP_FLOW_DIR)/layers.tcl
eco_read_spef before

# ==============================================================================
# Snapshot of cells and connections
# ==============================================================================

remove_fillers

# A cell swapped to a master with the same outline and pin shapes (a change
# of threshold flavour) keeps its wires, since the router sees no change.
set shapes [dict create]
proc master_shapes {master} {
  set name [$master getName]
  if {![dict exists $::shapes $name]} {
    set pins {}
    foreach mterm [$master getMTerms] {
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend pins [list [$mterm getName] [lsort $boxes]]
    }
    dict set ::shapes $name [list [$master getWidth] [$master getHeight] [lsort -index 0 $pins]]
  }
  dict get $::shapes $name
}

proc inst_key {inst} {
  lassign [$inst getLocation] x y
  list [[$inst getMaster] getName] $x $y [$inst getOrient]
}

proc route_key {inst} {
  lassign [$inst getLocation] x y
  list [master_shapes [$inst getMaster]] $x $y [$inst getOrient]
}

proc net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

set before_insts [dict create]
set before_routes [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [inst_key $inst]
  dict set before_routes [$inst getName] [route_key $inst]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_key $net]
  }
}

eco_time "snapshot"

# ==============================================================================
# Slew and capacitance, setup, hold
# ==============================================================================

# The incremental route follows every change from here on. It is set up from
# the route's guides, and keeps CUGR's overflow: without that, every net
# through a congested gcell would be routed again.
grt::set_allow_congestion 1
global_route -start_incremental

# Nets keep their extracted parasitics, and a net that the repair changes is
# estimated from its Steiner tree at the platform's wire RC. With no source
# set, changed nets were timed by wire-load models (EST-0027 in the slice's
# ECO). With the global route as the source, buffering stopped on T20's
# routes read back from the guides (RSZ-0074, "found route to 1 pins,
# expected 3").
est::set_parasitics_src placement

repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_CAP_MARGIN)
eco_time "repair_design"
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -repair_tns 100 \
  {*}$::env(TOP_ECO_REPAIR_OPTIONS)
eco_time "setup repair"
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) {*}$::env(TOP_ECO_REPAIR_OPTIONS)
eco_time "hold repair"
eco_figures repaired

# ==============================================================================
# Legalize new and changed cells
# ==============================================================================

# Every cell that the repair left alone is locked while the rest are
# legalized, and placed again after it.
set changed 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [inst_key $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
puts "ECO: $changed cells new or changed, [llength $locked] locked"
detailed_placement {*}$::env(TOP_LEGALIZE_ARGS)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
source flow/common/supplies.tcl
eco_time "legalization"

# ==============================================================================
# Route again every net whose pins changed or moved
# ==============================================================================

set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_routes $name] || [dict get $before_routes $name] ne [route_key $inst]} {
    dict set moved $name 1
  }
}

set rerouted_names {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_key $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $moved [[$iterm getInst] getName]]} {
      set touched 1
      break
    }
  }
  if {!$touched} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted_names $name
}
puts "ECO: [dict size $moved] cells new, moved or with other pins, [llength $rerouted_names] nets to route again"


# The router stopped on DRT-1231 (no access point, at the scan input of a
# flop next to a repaired cell) on a net whose pins had not changed. Nets of
# every cell that touches a moved cell therefore lose their wires as well,
# and a net that the router still names in DRT-1231 loses its wires before
# the next try.
proc reroute_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set buckets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  for {set column [expr {[$box xMin] / (20 * $site_width)}]} {$column <= [$box xMax] / (20 * $site_width)} {incr column} {
    dict lappend buckets [list $row $column] $inst
  }
}
set neighbours [dict create]
dict for {name flag} $moved {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  set column [expr {[$box xMin] / (20 * $site_width)}]
  foreach dy {-1 0 1} {
    foreach dx {-1 0 1} {
      set key [list [expr {$row + $dy}] [expr {$column + $dx}]]
      if {![dict exists $buckets $key]} {
        continue
      }
      foreach other [dict get $buckets $key] {
        set obox [$other getBBox]
        if {[$obox xMax] >= [$box xMin] - $site_width && [$obox xMin] <= [$box xMax] + $site_width &&
            [$obox yMax] >= [$box yMin] - $row_height && [$obox yMin] <= [$box yMax] + $row_height} {
          dict set neighbours [$other getName] 1
        }
      }
    }
  }
}
set neighbour_nets 0
dict for {name flag} $neighbours {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    reroute_net $net
    lappend rerouted_names [$net getName]
    incr neighbour_nets
  }
}
puts "ECO: [dict size $neighbours] cells beside them, $neighbour_nets more nets to route again"

# Every net to route again needs a guide, or the router leaves it open.
set unguided {}
foreach name $rerouted_names {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getGuides]]} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  error "eco.tcl: [llength $unguided] nets to route have no guide, [lrange $unguided 0 9]"
}
eco_time "wires"

# The router's settings are the route stage's (detail_route.tcl), with rounds
# of their own. Nets that kept their wires are left alone in rounds 0 to 2,
# and later rounds repair what is left near every violation.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set tries 0
while {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
                 -output_maze $::env(RESULTS_DIR)/maze_eco.log {*}$route_args \
                 -droute_end_iter $::env(TOP_ECO_ROUTE_END_ITERATION) -verbose 1} message]} {
  incr tries
  set log [open $::env(LOG_DIR)/5_4_eco.log r]
  set text [read $log]
  close $log
  set nets {}
  foreach {match pin} [regexp -all -inline -- {DRT-1231\] Pin (\S+) does not have access point} "$message\n$text"] {
    set pin [string map {\\ {}} $pin]
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  if {$tries > 5 || ![llength $nets]} {
    error "eco.tcl: detailed route stopped after $tries tries: $message"
  }
  foreach net $nets {
    puts "ECO: DRT-1231 on [$net getName], its wires removed"
    reroute_net $net
  }
}
eco_markers routed
eco_time "detailed route"

# ==============================================================================
# Fill and write
# ==============================================================================

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
eco_time "written"
