# ------------------------------------------------------------------------------
# clock_slew.tcl: clock tree slew against the SDC's limit
# ------------------------------------------------------------------------------

# Run in openroad for one corner and one mode on a level's database, with
# SLEW_LIBS, SLEW_DB, SLEW_SPEF, SLEW_SDC, SLEW_CORNER and SIGNOFF_MODE.
proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "clock_slew: $name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    error "clock_slew: cannot read $path"
  }
  return $path
}

set corner [setting SLEW_CORNER]
set mode   [setting SIGNOFF_MODE]

foreach lib [setting SLEW_LIBS] {
  read_liberty [readable $lib]
}
read_db [readable [setting SLEW_DB]]
read_spef [readable [setting SLEW_SPEF]]

# ==============================================================================
# Limits
# ==============================================================================

# Every set_max_transition on clock paths or on the whole design is noted
# as the SDC is read, since OpenSTA offers no query of it afterwards.
set limits {}
rename set_max_transition ::sdc_set_max_transition
proc set_max_transition {args} {
  set words [lsearch -all -inline -not -glob $args -*]
  lassign $words value objects
  if {"-clock_path" in $args} {
    foreach clock $objects {
      lappend ::limits [get_full_name $clock] $value
    }
  } elseif {"-data_path" ni $args && [llength $objects] == 1 && $objects eq [current_design]} {
    lappend ::limits * $value
  }
  uplevel 1 [list ::sdc_set_max_transition {*}$args]
}

set clock_tree_built 1
read_sdc [readable [setting SLEW_SDC]]
set_propagated_clock [all_clocks]

# ==============================================================================
# Clock tree
# ==============================================================================

# Every pin from each clock's source through the cells whose outputs carry
# the clock (buffers, inverters, gates, muxes), and the clock pins where the
# tree ends.
proc tree_pins {source} {
  set pins {}
  set nets [list [get_nets [get_full_name $source]]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend pins $pin
      foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {![sta::is_clock $output]} {
          continue
        }
        lappend pins $output
        set next [$output net]
        if {$next ni {"" NULL}} {
          lappend nets $next
        }
      }
    }
  }
  return $pins
}

set failed 0
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set sources [get_property $clock sources]
  if {![llength $sources]} {
    error "clock_slew: clock $name has no source"
  }
  set worst 0.0
  set where ""
  set count 0
  foreach pin [tree_pins [lindex $sources 0]] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "clock_slew: no slew at [get_full_name $pin]"
    }
    incr count
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  if {$count == 0} {
    error "clock_slew: clock $name reaches no pin"
  }

  set bar ""
  foreach {target value} $limits {
    if {$target in [list * $name] && ($bar eq "" || $value < $bar)} {
      set bar $value
    }
  }
  if {$bar eq ""} {
    set limit "no limit"
    set verdict -
  } else {
    set limit [format "<= %.1f ps" $bar]
    set verdict [expr {$worst <= $bar ? "pass" : "FAIL"}]
    incr failed [expr {$verdict eq "FAIL"}]
  }
  puts [format "%-20s %-10s %-3s %-6s %-9s %8.1f ps  %-11s %-5s %6d pins, worst %s" \
    "clock slew" [[ord::get_db_block] getName] $corner $mode $name $worst $limit $verdict $count $where]
}

if {$failed} {
  puts "FAIL: clock slew over the SDC's limit at $corner in $mode"
  exit 1
}
