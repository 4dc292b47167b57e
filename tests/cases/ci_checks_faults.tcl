# ------------------------------------------------------------------------------
# ci_checks_faults.tcl: planted faults that the CI checks must catch
# ------------------------------------------------------------------------------

# Run by the flow's 'make run' on a placed database. Each fault is planted
# in a copy of the database or of the SDC, and flow/common/ci_checks.tcl
# must fail on it with the expected message.

read_db $::env(CHECK_DB)

set block   [ord::get_db_block]
set folder  [file join [file dirname $::env(CHECK_DB)] faults]
set results {}
file mkdir $folder

proc check_copy {fault expected {sdc ""}} {
  global folder results
  set copy [file join $folder $fault.odb]
  write_db $copy
  set saved [list $::env(CHECK_DB) $::env(CHECK_SDC)]
  set ::env(CHECK_DB) $copy
  if {$sdc ne ""} {
    set ::env(CHECK_SDC) $sdc
  }
  set failed [catch {exec openroad -no_init -no_splash -exit flow/common/ci_checks.tcl 2>@1} output]
  lassign $saved ::env(CHECK_DB) ::env(CHECK_SDC)
  set caught [expr {$failed && [string match *$expected* $output]}]
  lappend results $fault $caught
  puts [format "%-14s %s" $fault [expr {$caught ? "caught" : "MISSED"}]]
  if {!$caught} {
    puts $output
  }
}

proc sdc_copy {name from to} {
  global folder
  set channel [open $::env(CHECK_SDC) r]
  set text [read $channel]
  close $channel
  if {[string first $from $text] < 0} {
    error "ci_checks_faults.tcl: '$from' is not in the SDC"
  }
  set copy [file join $folder $name.sdc]
  set channel [open $copy w]
  puts -nonewline $channel [string map [list $from $to] $text]
  close $channel
  return $copy
}

# ==============================================================================
# Faults
# ==============================================================================

# a misspelt port pattern beside a good one
check_copy sdc_pattern "constraint matches nothing: get_ports request_*" \
  [sdc_copy sdc_pattern "{wake req_*}" "{wake request_*}"]

# requests left without input delays
check_copy unconstrained "unconstrained endpoints" \
  [sdc_copy unconstrained "get_ports {wake req_*}" "get_ports wake"]

# an SRAM moved onto its neighbour
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set moved [lindex $macros 0]
set location [$moved getLocation]
$moved setPlacementStatus PLACED
$moved setLocation {*}[[lindex $macros 1] getLocation]
check_copy macro_overlap "overlaps"
$moved setLocation {*}$location
$moved setPlacementStatus FIRM

# a cell whose ground pin hangs loose
set loose {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    set loose $inst
    break
  }
}
set pin [$loose findITerm VSS]
set net [$pin getNet]
$pin disconnect
check_copy loose_supply "supply pins are not on a supply net"
$pin connect $net

# ==============================================================================
# Verdict
# ==============================================================================

set missed 0
foreach {fault caught} $results {
  incr missed [expr {!$caught}]
}
puts "[expr {[llength $results] / 2 - $missed}] passed, $missed failed"
if {$missed} {
  exit 1
}
