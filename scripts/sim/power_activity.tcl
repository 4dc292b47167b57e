# ------------------------------------------------------------------------------
# power_activity.tcl: engine power at the typical corner from SAIF activity
# ------------------------------------------------------------------------------

# Sourced by openroad from power_ratios.tcl, which passes the Liberty, the
# netlists, the clocks, the parasitics in the flat netlist's names and one
# SAIF file per run in POWER_* variables. OpenROAD links a netlist only
# with a technology, so the LEFs come first.
foreach lef $::env(POWER_LEF) {
  read_lef $lef
}
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design hla_top

foreach {name period} $::env(POWER_CLOCKS) {
  create_clock -name $name -period $period [get_ports $name]
}

set srams [get_cells -hierarchical -filter "ref_name =~ fake*"]
puts "SRAMS [llength $srams]"

# ==============================================================================
# Parasitics
# ==============================================================================

foreach spef $::env(POWER_SPEF) {
  read_spef $spef
}
report_parasitic_annotation -report_unannotated > $::env(POWER_ANNOTATION)

# Every driver counts at its level but one with no load, which has no
# wire to extract. A driver that the report names and the netlist lacks
# is counted as unmatched. The report escapes brackets in a name, and
# get_full_name does not, so the escapes are dropped.
set channel [open $::env(POWER_ANNOTATION)]
set text [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n?(.*)$} $text \
        all unannotated_count unannotated partial_count partial]} {
  error "power_activity: no parasitic annotation in $::env(POWER_ANNOTATION)"
}
set missing [dict create]
foreach line [split $unannotated \n] {
  if {[regexp {^ (\S+)$} $line all name]} {
    dict set missing [string map {\\ {}} $name] unannotated
  }
}
foreach line [split $partial \n] {
  if {[regexp {^ (\S+)$} $line all name]} {
    dict set missing [string map {\\ {}} $name] partial
  }
}
if {[dict size $missing] != $unannotated_count + $partial_count} {
  error "power_activity: [dict size $missing] drivers listed in $::env(POWER_ANNOTATION), not [expr {$unannotated_count + $partial_count}]"
}

proc has_load {pin} {
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load]} {
      $pins finish
      return 1
    }
  }
  $pins finish
  return 0
}

set drivers [get_pins -hierarchical -filter "direction == output"]
foreach port [all_inputs] {
  lappend drivers [sta::get_port_pin $port]
}
foreach level {top slices} {
  foreach kind {drivers unloaded unannotated partial} {
    set annotation($level,$kind) 0
  }
}
foreach pin $drivers {
  set name [get_full_name $pin]
  set level [expr {[regexp {^u_slice[0-9]+/} $name] ? "slices" : "top"}]
  incr annotation($level,drivers)
  if {[dict exists $missing $name]} {
    set kind [dict get $missing $name]
    if {$kind eq "unannotated" && ![has_load $pin]} {
      set kind unloaded
    }
    incr annotation($level,$kind)
    dict unset missing $name
  }
}
foreach level {top slices} {
  puts "PARASITICS $level $annotation($level,drivers) $annotation($level,unloaded) $annotation($level,unannotated) $annotation($level,partial)"
}
puts "PARASITICS unmatched [dict size $missing] [lrange [dict keys $missing] 0 4]"

# ==============================================================================
# Clock network
# ==============================================================================

# The clock is traced from every clock port through the tree's buffers,
# inverters and clock gates to the register and SRAM clock pins. A cell
# reached through no clock gate is clocked in every cycle; what lies past
# a gate's output is the gated network. The ungated pass runs first, so a
# cell reached both ways counts as ungated. A gate whose enable or test
# enable is tied high passes every edge, so it is traced as a buffer.
set network [dict create]
set sram_feeds [dict create]
set held_open 0
proc tied_high {inst} {
  foreach port {ENA SE} {
    set pin [$inst find_pin $port]
    if {$pin eq "NULL"} {
      continue
    }
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_leaf] && [$other is_driver] && [string match TIEHI* [get_property [$other instance] ref_name]]} {
        $pins finish
        return 1
      }
    }
    $pins finish
  }
  return 0
}

proc trace_clock {drivers gated} {
  global network sram_feeds
  set gate_outputs {}
  while {[llength $drivers]} {
    set next {}
    foreach driver $drivers {
      set loads [$driver connected_pin_iterator]
      while {[$loads has_next]} {
        set pin [$loads next]
        if {![$pin is_leaf] || ![$pin is_load]} {
          continue
        }
        set inst [$pin instance]
        set name [get_full_name $inst]
        if {[dict exists $network $name]} {
          continue
        }
        set cell [get_property $inst ref_name]
        if {[string match fake* $cell]} {
          dict set network $name [list $gated sram]
          if {![$driver is_top_level_port]} {
            dict set sram_feeds [get_full_name [$driver instance]] 1
          }
          continue
        }
        if {[get_property $pin is_register_clock]} {
          dict set network $name [list $gated register]
          continue
        }
        set kind tree
        set gates 0
        if {[string match ICG* $cell]} {
          set kind clock_gate
          set gates [expr {![tied_high $inst]}]
          if {!$gates} {
            incr ::held_open
          }
        }
        dict set network $name [list $gated $kind]
        set pins [$inst pin_iterator]
        while {[$pins has_next]} {
          set output [$pins next]
          if {[get_property $output direction] ne "output" || ![llength [get_property $output clocks]]} {
            continue
          }
          if {$gates && !$gated} {
            lappend gate_outputs $output
          } else {
            lappend next $output
          }
        }
        $pins finish
      }
      $loads finish
    }
    set drivers $next
  }
  return $gate_outputs
}

set ports {}
foreach {name period} $::env(POWER_CLOCKS) {
  lappend ports [sta::get_port_pin [get_ports $name]]
}
trace_clock [trace_clock $ports 0] 1
puts "CLOCK GATES HELD OPEN $held_open"

# ==============================================================================
# Contributors
# ==============================================================================

# Every standard cell is given a level, a contributor and a kind. Its
# dynamic power goes to the contributor, its leakage to its threshold
# voltage. The top's netlist is flat, so the sweeper and the counters are
# known by their registers' names only; their logic counts as other, and
# their ungated registers as the ungated clock.
set cells {}
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {[string match fake* $cell]} {
    continue
  }
  set name [get_full_name $inst]
  set level [expr {[regexp {^u_slice[0-9]+/(.*)$} $name all leaf] ? "slices" : "top"}]
  if {$level eq "top"} {
    set leaf $name
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $cell all threshold]} {
    error "power_activity: no threshold voltage in the cell name $cell of $name"
  }

  set kind [expr {[regexp {^(input|output)[0-9]+$} $leaf] ? "port_buffer" : "logic"}]
  if {[string match hold* $leaf]} {
    set contributor hold_buffer
    set kind hold_buffer
  } elseif {$level eq "top" && [string match u_sweeper.* $leaf]} {
    set contributor sweeper
  } elseif {$level eq "top" && [string match u_counters.* $leaf]} {
    set contributor counters
  } else {
    set contributor other
  }
  if {[dict exists $network $name]} {
    lassign [dict get $network $name] gated kind
    if {$kind eq "tree" && [dict exists $sram_feeds $name]} {
      set kind sram_clock
    } elseif {$kind eq "tree"} {
      set kind [expr {[string match *delay* $leaf] ? "clock_delay" : "clock_buffer"}]
    }
    if {!$gated && $kind eq "register" && $contributor in {sweeper counters}} {
      set kind ${contributor}_register
    }
    if {!$gated} {
      set contributor ungated_clock
    } elseif {$kind ne "register"} {
      set contributor gated_clock
    }
  }
  lappend cells [list $inst $level $contributor $kind $threshold]
}

# ==============================================================================
# Runs
# ==============================================================================

proc accumulate {name key value} {
  upvar $name sums
  if {[dict exists $sums $key]} {
    lassign [dict get $sums $key] power count
    dict set sums $key [list [expr {$power + $value}] [expr {$count + 1}]]
  } else {
    dict set sums $key [list $value 1]
  }
}

set scene [sta::cmd_scene]
foreach {run saif} $::env(POWER_SAIFS) {
  read_saif -scope hla_tb/dut $saif
  puts "RUN $run"
  report_activity_annotation
  report_power -digits 6

  set parts [dict create]
  set kinds [dict create]
  foreach entry $cells {
    lassign $entry inst level contributor kind threshold
    lassign [sta::instance_power $inst $scene] internal switching leakage
    accumulate parts [list $level $contributor] [expr {$internal + $switching}]
    accumulate parts [list $level leakage_$threshold] $leakage
    accumulate kinds [list $level $contributor $kind] [expr {$internal + $switching}]
  }
  foreach key [lsort [dict keys $parts]] {
    lassign $key level contributor
    lassign [dict get $parts $key] power count
    puts [format "BREAKDOWN %-8s %-7s %-14s %10.4f mW %6d cells" $run $level $contributor [expr {1e3 * $power}] $count]
  }
  foreach key [lsort [dict keys $kinds]] {
    lassign [dict get $kinds $key] power count
    puts [format "KIND %-8s %-7s %-14s %-17s %10.4f mW %6d cells" $run {*}$key [expr {1e3 * $power}] $count]
  }
  puts "END $run"
}
