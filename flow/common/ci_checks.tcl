# ------------------------------------------------------------------------------
# ci_checks.tcl: placed block against constraints, macros and supplies
# ------------------------------------------------------------------------------

# Run by the flow's 'make run', which loads the corners' Liberty.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

set block [ord::get_db_block]

# ==============================================================================
# Constraints
# ==============================================================================

# While the SDC is read, every pattern of every object query must match
# something on its own, so that a misspelt name in a list is caught too. The
# flow reads the SDC with no mode set; the sign-off modes are read after the
# timing checks below.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc check_patterns {query arguments} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set argument [lindex $arguments $i]
    if {$argument in {-filter -of_objects -hsc}} {
      lappend options $argument [lindex $arguments [incr i]]
    } elseif {[string match -* $argument]} {
      lappend options $argument
    } else {
      lappend patterns {*}$argument
    }
  }
  if {"-quiet" in $options} {
    return
  }
  foreach pattern $patterns {
    if {[llength [::strict_$query -quiet {*}$options $pattern]] == 0} {
      fail "constraint matches nothing: $query $pattern $options"
    }
  }
}

proc read_strict {sdc} {
  foreach query $::queries {
    rename $query ::strict_$query
    proc $query {args} [string map [list QUERY $query] {
      check_patterns QUERY $args
      return [::strict_QUERY {*}$args]
    }]
  }
  read_sdc $sdc
  foreach query $::queries {
    rename $query {}
    rename ::strict_$query $query
  }
}
read_strict $::env(CHECK_SDC)

# Every endpoint is timed, and every register has a clock.
set no_input 0
set no_output 0
set multiple 0
set no_clock 1
set unconstrained 1
set loops 0
set generated 0
foreach error [sta::check_timing_cmd $no_input $no_output $multiple $no_clock \
    $unconstrained $loops $generated] {
  set objects [lrange $error 1 end]
  fail "[lindex $error 0] [join [lrange $objects 0 4] {, }]"
}

foreach mode $::env(CHECK_MODES) {
  set ::env(SIGNOFF_MODE) $mode
  read_strict $::env(CHECK_SDC)
}
unset ::env(SIGNOFF_MODE)

# ==============================================================================
# Macros
# ==============================================================================

set core  [$block getCoreArea]
set row   [lindex [$block getRows] 0]
set site  [[$row getSite] getWidth]
set pitch [[$row getSite] getHeight]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $pitch} {
    fail "macro $name is off the placement grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst &&
        [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# check_placement stops with an error on any illegal cell
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# ==============================================================================
# Supplies
# ==============================================================================

set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 10} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$loose} {
  fail "$loose supply pins are not on a supply net"
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      fail "supply [$net getName]: $message"
    }
  }
}

# ==============================================================================
# Verdict
# ==============================================================================

if {$failures} {
  puts "ci_checks: $failures failures"
  exit 1
}
puts "ci_checks: passed"
