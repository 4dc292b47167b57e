# ------------------------------------------------------------------------------
# power_activity.tcl: engine power at the typical corner from SAIF activity
# ------------------------------------------------------------------------------

# Sourced by openroad from power_ratios.tcl, which passes the Liberty, the
# netlists, the clocks and one SAIF file per run in POWER_* variables.
# OpenROAD links a netlist only with a technology, so the LEFs come first.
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

# Standard-cell power by level and by kind of cell, from the instances'
# names: the clock's delay cells (the tree builder's delaybuf_*, the top's
# branch_delay* ahead of clock gates, the slice feeds' *_clock_delay* and
# the SRAM clock buffers sram_clock*), the other clock buffers (clkbuf*,
# clkload*), hold buffers (hold*) and the rest (logic, flops, clock gates).
# The SRAMs are left out, as in the ratios.
proc power_class {name} {
  regsub {^u_slice[0-9]+/} $name {} leaf
  foreach {pattern class} {
    delaybuf_* clock_delay branch_delay* clock_delay *_clock_delay* clock_delay sram_clock* clock_delay
    clkbuf* clock_buffer clkload* clock_buffer hold* hold_buffer
  } {
    if {[string match $pattern $leaf]} {
      return $class
    }
  }
  return other
}
proc power_breakdown {run srams} {
  set skip [dict create]
  foreach sram $srams {
    dict set skip [get_full_name $sram] 1
  }
  set path $::env(POWER_REPORT_DIR)/$run.instances.rpt
  report_power -instances [get_cells -hierarchical *] -digits 9 > $path
  set channel [open $path r]
  set report [read $channel]
  close $channel
  set sums [dict create]
  set rows 0
  foreach line [split $report "\n"] {
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 3]]} {
      continue
    }
    set name [lindex $line 4]
    incr rows
    if {[dict exists $skip $name]} {
      continue
    }
    set level [expr {[string match u_slice*/* $name] ? "slices" : "top"}]
    set key [list $level [power_class $name]]
    dict set sums $key [expr {([dict exists $sums $key] ? [lindex [dict get $sums $key] 0] : 0.0) \
      + [lindex $line 3]}]
  }
  if {$rows == 0} {
    error "power_activity: no instance rows in the power report of $run"
  }
  foreach key [lsort [dict keys $sums]] {
    puts [format "BREAKDOWN %-8s %-7s %-13s %9.3f mW" $run {*}$key [expr {1e3 * [dict get $sums $key]}]]
  }
}

foreach {run saif} $::env(POWER_SAIFS) {
  read_saif -scope hla_tb/dut $saif
  puts "RUN $run"
  report_activity_annotation
  report_power -digits 6
  power_breakdown $run $srams
  puts "END $run"
}
