# ------------------------------------------------------------------------------
# clock_slew.tcl: slew at every clock tree pin against its bar
# ------------------------------------------------------------------------------

# Run in openroad for one corner and one mode on a level's database, with
# SLEW_LIBS, SLEW_DB, SLEW_SPEF, SLEW_SDC, SLEW_CORNER, SIGNOFF_MODE, the bar
# SLEW_MAX_PS and SLEW_WORST_PINS, the number of worst pins to list.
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

# The bar is SLEW_MAX_PS, or a tighter set_max_transition on clock paths or
# on the whole design in the SDC. Each one is noted as the SDC is read,
# since OpenSTA offers no query of it afterwards.
set bar_max  [setting SLEW_MAX_PS]
set listed   [setting SLEW_WORST_PINS]
if {![string is double -strict $bar_max] || $bar_max <= 0} {
  error "clock_slew: SLEW_MAX_PS is $bar_max, not a slew in ps"
}
if {![string is integer -strict $listed] || $listed < 1} {
  error "clock_slew: SLEW_WORST_PINS is $listed, not a count"
}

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
# the clock (buffers, inverters, delay cells, gates, muxes), and the clock
# pins where the tree ends (registers, SRAMs, slices).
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
    dict set ::tree_nets [get_full_name $net] $net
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

# Drivers without parasitics, by name, as the annotation report lists them.
proc unannotated_drivers {} {
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $report]
      || ![regexp {Found (\d+) partially unannotated drivers} $report]} {
    error "clock_slew: unreadable parasitic annotation report:\n$report"
  }
  set names {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      dict set names $name 1
    }
  }
  return $names
}

# ==============================================================================
# Slew
# ==============================================================================

# A tree net without parasitics would read the driver's slew alone, so every
# tree net with a load must be annotated.
set tree_nets [dict create]
set trees [dict create]
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {![llength $sources]} {
    error "clock_slew: clock [get_full_name $clock] has no source"
  }
  dict set trees [get_full_name $clock] [tree_pins [lindex $sources 0]]
}
set unannotated [unannotated_drivers]
set missing {}
dict for {name net} $tree_nets {
  if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    continue
  }
  foreach driver [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
                         [get_ports -quiet -of_objects $net -filter "direction == input"]] {
    if {[dict exists $unannotated [get_full_name $driver]]} {
      lappend missing $name
    }
  }
}
if {[llength $missing]} {
  error "clock_slew: [llength $missing] clock tree nets without parasitics, first [lindex $missing 0]"
}

set level [[ord::get_db_block] getName]
set total_pins 0
set total_over 0
set failed 0
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set bar $bar_max
  set origin make
  foreach {target value} $limits {
    if {$target in [list * $name] && $value < $bar} {
      set bar $value
      set origin SDC
    }
  }

  set slews {}
  foreach pin [dict get $trees $name] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "clock_slew: no slew at [get_full_name $pin]"
    }
    lappend slews [list $slew $pin]
  }
  if {![llength $slews]} {
    error "clock_slew: clock $name reaches no pin"
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set over 0
  foreach entry $slews {
    if {[lindex $entry 0] <= $bar} {
      break
    }
    incr over
  }
  set worst [lindex $slews 0 0]
  set verdict [expr {$over ? "FAIL" : "pass"}]
  incr failed [expr {$over > 0}]
  incr total_pins [llength $slews]
  incr total_over $over

  puts [format "clock slew %-10s %-3s %-6s %-9s %6d pins  worst %6.1f ps  bar %5.1f ps (%s)  over %5d  %s" \
    $level $corner $mode $name [llength $slews] $worst $bar $origin $over $verdict]
  foreach entry [lrange $slews 0 [expr {$listed - 1}]] {
    lassign $entry slew pin
    puts [format "slew pin   %-10s %-3s %-6s %-9s %6.1f ps  %s (%s)" \
      $level $corner $mode $name $slew [get_full_name $pin] [get_property [$pin instance] ref_name]]
  }
}

puts [format "clock slew %-10s %-3s %-6s all clocks %6d pins, %d over" $level $corner $mode $total_pins $total_over]
if {$failed} {
  puts "FAIL: clock slew over the bar on $total_over pins of $level at $corner in $mode"
  exit 1
}
