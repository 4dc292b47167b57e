# ------------------------------------------------------------------------------
# eco.tcl: repair of the routed slice, routed again where it changed
# ------------------------------------------------------------------------------

# Reads the routed and filled slice (5_route.odb), times it on its own
# extraction at both corners, and repairs it in place:
#   1. port registers whose clock comes early against the mean of the port
#      registers get a clock buffer before their clock pin (S12's sign-off:
#      the six BIST status registers 88.3 ps early at SS, against 5% of the
#      period);
#   2. slew and capacitance (S12: 214 pins over the slew limit at SS);
#   3. setup, then hold (S12: -10.2 ps and -2.9 ps).
# Cells that the repair does not touch are locked while the new ones are
# legalized. Every net whose pins changed (new, removed, resized or moved
# cells, swapped pins) loses its wires and is routed again, with the global
# route taken incrementally; the router then runs over the whole slice, as
# it mends its leftover violations too. Fillers are put back, supplies
# joined, and the result is written as 6_1_fill.odb, which the final stage
# reads. Each step prints its figures in the stage's log.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ==============================================================================
# Timing on the routed slice's own extraction
# ==============================================================================

# One extraction, read once for each corner, so that the fast corner is
# not left with the slow one's parasitics.
define_process_corner -ext_model_index 0 X
proc eco_extract {tag} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_eco_$tag.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_figures {tag} {
  puts [format "ECO %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $tag \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]
  set slew [sta::max_slew_violation_count]
  set cap  [sta::max_capacitance_violation_count]
  puts "ECO $tag: $slew pins over the slew limit, $cap over capacitance"
}

eco_extract before
eco_figures before

# ==============================================================================
# Snapshot of cells and connections
# ==============================================================================

proc inst_key {inst} {
  lassign [$inst getLocation] x y
  return [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

proc net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [inst_key $inst]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set before_nets [$net getName] [net_key $net]
}

# Every signal net is routed again when SLICE_ECO_ROUTE_ALL is set (see
# below); otherwise the global route is taken incrementally.
set route_all [expr {[env_var_exists_and_non_empty SLICE_ECO_ROUTE_ALL] && $::env(SLICE_ECO_ROUTE_ALL)}]
remove_fillers
if {!$route_all} {
  global_route -start_incremental
}

# insert_buffer legalizes each new buffer with the detailed placer, which
# must be set up first (an uninitialized one stopped the run with a
# floating-point exception). Every cell is locked for that pass, so that
# none moves.
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

# ==============================================================================
# 1. Early port registers
# ==============================================================================

source flow/hla_slice/port_registers.tcl

# The clock arrival at a register's clock pin, in ps, at the named corner.
proc clock_arrival {name corner} {
  set pin [get_pins $name/CLK]
  set vertex [lindex [$pin vertices] 0]
  set worst ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "* $corner *" " [$path tag] "]} {
      continue
    }
    set time [expr {1e12 * [$path arrival]}]
    if {$worst eq "" || $time > $worst} {
      set worst $time
    }
  }
  $paths finish
  if {$worst eq ""} {
    error "eco.tcl: no clock arrival at $name/CLK at $corner"
  }
  return $worst
}

proc mean_arrival {registers corner} {
  set sum 0.0
  foreach name $registers {
    set sum [expr {$sum + [clock_arrival $name $corner]}]
  }
  return [expr {$sum / [llength $registers]}]
}

set registers [port_registers $block]
if {![llength $registers]} {
  error "eco.tcl: no port register found"
}
sta::worst_slack_cmd max
set band    $::env(SLICE_ECO_PORT_BAND)
set mean    [mean_arrival $registers slow]
set buffers 0
puts [format "ECO: %d port registers, mean clock arrival %.1f ps at SS" [llength $registers] $mean]
foreach name $registers {
  set arrival [clock_arrival $name slow]
  if {$arrival >= $mean - $band} {
    continue
  }
  set count 0
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set place [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  while {$arrival < $mean - $band && $count < 6} {
    set net [[$inst findITerm CLK] getNet]
    insert_buffer -net [$net getName] -load_pins [get_pins $name/CLK] \
      -buffer_cell $::env(SLICE_ECO_CLOCK_BUFFER) -location $place \
      -buffer_name eco_clock_delay -net_name eco_clock_delay_net
    incr count
    incr buffers
    sta::worst_slack_cmd max
    set arrival [clock_arrival $name slow]
  }
  puts [format "ECO: %s clocked %d buffers later, %.1f ps at SS (mean %.1f)" $name $count $arrival $mean]
}
puts "ECO: $buffers clock buffers before early port registers"

# ==============================================================================
# 2, 3. Slew and capacitance, setup, hold
# ==============================================================================

repair_design -slew_margin $::env(SLICE_ECO_SLEW_MARGIN) -cap_margin $::env(SLICE_ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SLICE_ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(SLICE_ECO_HOLD_MARGIN)

# ==============================================================================
# 4. Hold on paths from the inputs
# ==============================================================================

# Each register pin on a path from an input with less than the margin at FF
# gets a delay cell before it, up to three, beside the register.
set margin  $::env(SLICE_ECO_INPUT_HOLD_MARGIN)
set added   0
for {set round 0} {$round < 3} {incr round} {
  set paths [find_timing_paths -path_delay min -corner fast -from [all_inputs -no_clocks] \
    -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $paths]} {
    break
  }
  foreach path $paths {
    set pin  [get_property $path endpoint]
    set name [get_full_name $pin]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [$inst getLocation] x y
    insert_buffer -net [[[sta::sta_to_db_pin $pin] getNet] getName] -load_pins $pin \
      -buffer_cell $::env(SLICE_ECO_HOLD_CELL) \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name eco_input_hold -net_name eco_input_hold_net
    incr added
  }
}
set paths [find_timing_paths -path_delay min -corner fast -from [all_inputs -no_clocks] -group_path_count 1]
puts [format "ECO: %d delay cells on paths from the inputs, worst such hold %.1f ps at FF" $added \
  [get_property [lindex $paths 0] slack]]

# ==============================================================================
# Legalize the new and changed cells only
# ==============================================================================

set changed [dict create]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [inst_key $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    dict set changed $name 1
  }
}
puts "ECO: [dict size $changed] cells new or changed, [llength $locked] locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ==============================================================================
# Route again every net whose pins changed
# ==============================================================================

# With only the changed nets' wires taken off, the router's first round on
# S13's routed slice counted 815,937 violations at 90% of the round (the
# unchanged nets' kept wires against the new guides), as S11's had. With
# SLICE_ECO_ROUTE_ALL set, every signal net loses its wires and is routed
# globally and in detail anew, as in the route stages (the incremental
# global route stopped on congestion, GRT-0232, with every net to route).
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {$route_all || ![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_key $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $before_insts [$inst getName]] || [dict get $before_insts [$inst getName]] ne [inst_key $inst]} {
        set touched 1
        break
      }
    }
  }
  if {!$touched} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: $rerouted nets to route again"
if {$rerouted == 0 && [dict size $changed] == 0} {
  puts "ECO: nothing changed"
}

if {$route_all} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  set access_args {}
  append_env_var access_args dbProcessNode -db_process_node 1
  append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$access_args
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
} else {
  global_route -end_incremental
}
# New cells' supply pins are joined before the router reads the design.
global_connect

# The router's settings are the flow's (detail_route.tcl), with rounds of
# their own.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  {*}$route_args -droute_end_iter $::env(SLICE_ECO_ROUTE_END_ITERATION) -verbose 1

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database is written before the extraction, which drops the router's
# patches: S13's first ECO wrote it after, and sign-off then found 9,757
# minimum-area and 6,395 via-enclosure faults that the router had patched.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

eco_extract after
eco_figures after
