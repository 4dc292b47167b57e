# ------------------------------------------------------------------------------
# flat_timing.tcl: setup and hold across both levels
# ------------------------------------------------------------------------------

# Run in sta for one corner and one mode. Inputs come in FLAT_* variables
# and SIGNOFF_MODE, as set by scripts/figures.mk.
proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "flat_timing: $name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    error "flat_timing: cannot read $path"
  }
  return $path
}

set corner [setting FLAT_CORNER]
set mode   [setting SIGNOFF_MODE]

# ==============================================================================
# Netlists
# ==============================================================================

foreach lib [setting FLAT_LIBS] {
  read_liberty [readable $lib]
}
read_verilog [readable [setting FLAT_SLICE_NETLIST]]
read_verilog [readable [setting FLAT_TOP_NETLIST]]
link_design hla_top

# Each slice must link as its netlist. A missing module would leave a black
# box that times nothing inside it.
set slices {}
foreach slice [get_cells -filter "ref_name == hla_slice"] {
  if {![get_property $slice is_hierarchical]} {
    error "flat_timing: [get_full_name $slice] is not linked to the slice netlist"
  }
  lappend slices [get_full_name $slice]
}
if {[llength $slices] != 4} {
  error "flat_timing: [llength $slices] slice instances found, not 4"
}

# ==============================================================================
# Parasitics
# ==============================================================================

read_spef [readable [setting FLAT_TOP_SPEF]]
foreach slice $slices {
  read_spef -path $slice [readable [setting FLAT_SLICE_SPEF]]
}

# Ports and dummy clock loads that drive nothing carry no parasitics, so
# only drivers of loaded nets count.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $report]
    || ![regexp {Found (\d+) partially unannotated drivers} $report]} {
  error "flat_timing: unreadable parasitic annotation report:\n$report"
}
set missing {}
foreach line [split $report "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set driver [sta::find_pin $name]
  if {$driver ni {"" NULL}} {
    set net [$driver net]
  } else {
    set net [sta::find_net $name]
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "flat_timing: [llength $missing] loaded drivers without parasitics, first [lindex $missing 0]"
}

# ==============================================================================
# Constraints
# ==============================================================================

# Port delays then count from the registers' mean arrival on the built
# trees, as at sign-off. A level without its tree yet can be timed with
# ideal clocks (FLAT_IDEAL_CLOCKS=1), which holds for the slices too.
set ideal [expr {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS)}]
if {!$ideal} {
  set clock_tree_built 1
}
read_sdc [readable [setting FLAT_SDC]]
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# ==============================================================================
# Slack
# ==============================================================================

# An unconstrained design reports no slack at all, which counts as missing.
set line [format "%-3s %-6s %-10s" $corner $mode [expr {$ideal ? "ideal" : "propagated"}]]
set failed 0
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    error "flat_timing: no $check slack at $corner in $mode"
  }
  append line [format "  %-5s WNS %8.1f ps TNS %10.1f ps" $check $worst $total]
  if {$worst < 0} {
    set failed 1
  }
}
puts $line

if {$failed} {
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  puts "FAIL: negative slack at $corner in $mode"
  exit 1
}
