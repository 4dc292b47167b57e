# ------------------------------------------------------------------------------
# power_ratios.tcl: idle and quarter-load power against full load
# ------------------------------------------------------------------------------

# Run from the project's root with NETLIST (the top) and SLICE_NETLIST, each
# a Verilog netlist or a database. The RTL bench gives each run's measured
# window (its FIGURE *_start_ns and *_end_ns), the netlist bench dumps SAIF
# over that window, and OpenROAD reports power at the typical corner.
# Standard-cell power is the total less the SRAM macros. SPEC may name
# another copy of the specification, which holds the limits.
source [file join [file dirname [info script]] sim_common.tcl]

need_tools verilator yosys openroad
set folder [setting SIM_BUILD build/sim]
set top    [setting NETLIST]
set slice  [setting SLICE_NETLIST]
if {$top eq "" || $slice eq ""} {
  fail "NETLIST and SLICE_NETLIST must name the top's and the slice's netlists"
}
set top   [netlist_verilog $top $folder/netlists hla_top]
set slice [netlist_verilog $slice $folder/netlists hla_slice]
file mkdir $folder/power

# Limits from the specification's power table
set spec [read_log [setting SPEC doc/spec.rst]]
foreach run {idle quarter} {
  if {![regexp -line "^``test=$run``\\s.*\\s(\[0-9.\]+)\\s*%\\s*\$" $spec all limit($run)]} {
    fail "[setting SPEC doc/spec.rst] has no power limit in a row for ``test=$run``"
  }
}

# ==============================================================================
# Windows from the RTL
# ==============================================================================

set runs {workload quarter idle}
set rtl  [rtl_bench $folder/rtl_bench .]
foreach run $runs {
  set text [bench_run $rtl $folder/power/$run.rtl.log +test=$run]
  set from($run) [figure $text ${run}_start_ns]
  set to($run)   [figure $text ${run}_end_ns]
  if {[regexp {sweeper interval (\d+) cycles} $text all value]} {
    lappend intervals $value
  }
}
if {![info exists intervals] || [llength [lsort -unique $intervals]] != 1} {
  fail "the quarter and idle runs do not state one sweeper interval"
}
set interval [lindex $intervals 0]

# ==============================================================================
# Activity on the netlists
# ==============================================================================

# Verilator writes the SAIF duration from time 0, so it is set to the
# window. It also writes the bench's packages as instances beside hla_tb,
# which OpenSTA does not read, so only hla_tb is kept. Net names that
# OpenROAD wrote as escaped identifiers (u_bank/net12, g_bank[0].x) come
# out bare, and their dividers and brackets are escaped here.
proc window_saif {path window} {
  set kept {}
  set keep 1
  set protect {\\[ \x01 \\] \x02 \\/ \x03}
  set escape  {[ \\[ ] \\] / \\/}
  set restore {\x01 \\[ \x02 \\] \x03 \\/}
  foreach line [split [read_log $path] \n] {
    if {[regexp {^ \(INSTANCE (\S+)} $line all name]} {
      set keep [expr {$name eq "hla_tb"}]
    } elseif {$line eq ")"} {
      set keep 1
    } elseif {[regexp {^(\s*\()(\S+)( \(T0 .*)$} $line all head name rest] && [regexp {[^\\][][/]} $name]} {
      set line $head[string map $restore [string map $escape [string map $protect $name]]]$rest
    }
    if {$keep} {
      lappend kept $line
    }
  }
  set content [join $kept \n]
  if {![regsub {\(DURATION \d+\)} $content "(DURATION $window)" content]} {
    fail "no DURATION in $path"
  }
  if {![string match "*(INSTANCE hla_tb*" $content]} {
    fail "no hla_tb in $path"
  }
  set channel [open $path w]
  puts -nonewline $channel $content
  close $channel
}

set gates [gate_bench $folder/gate_bench $top $slice]
set saifs {}
foreach run $runs {
  set saif $folder/power/$run.saif
  set text [bench_run $gates $folder/power/$run.gates.log \
              [list +test=$run +saif=$saif +saif_from_ns=$from($run) +saif_to_ns=$to($run)] 0]
  if {![regexp {ACTIVITY} $text] || [regexp -line {^ERROR} $text]} {
    fail "$run: the netlist run did not reach the end of its window cleanly ($folder/power/$run.gates.log)"
  }
  if {[figure $text ${run}_start_ns] != $from($run)} {
    fail "$run: the netlist's window starts at [figure $text ${run}_start_ns] ns, the RTL's at $from($run) ns"
  }
  window_saif $saif [expr {round(($to($run) - $from($run)) * 1000.0)}]
  lappend saifs $run $saif
}

# ==============================================================================
# Power
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set liberty  [glob $folder/cells/liberty/*.lib]
set lef      [concat [glob $platform/lef/asap7_tech_*.lef] [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]]
foreach macro [lsort -unique [regexp -all -inline {fake[a-z0-9_]+x[0-9]+} [read_log $top][read_log $slice]]] {
  need_files $platform/lib/NLDM/$macro.lib $platform/lef/$macro.lef
  lappend liberty $platform/lib/NLDM/$macro.lib
  lappend lef $platform/lef/$macro.lef
}
set clocks {}
foreach clock [dict get [design hla_top] clocks] {
  lappend clocks [dict get $clock port] [expr {[dict get $clock period_ns] * 1000.0}]
}
set ::env(POWER_LEF)      $lef
set ::env(POWER_LIBERTY)  $liberty
set ::env(POWER_NETLISTS) [list $top $slice]
set ::env(POWER_CLOCKS)   $clocks
set ::env(POWER_SAIFS)    $saifs
set ::env(POWER_REPORT_DIR) $folder/power
# POWER_SCRIPT lets a planted fault run a changed copy of the power script.
set power_script [setting POWER_SCRIPT scripts/sim/power_activity.tcl]
need_files $power_script
set seconds [timed_run $folder/power/openroad.log openroad -no_init -no_splash -exit $power_script]
puts [format "%-36s %8.1f s" "openroad power" $seconds]
set report [read_log $folder/power/openroad.log]

if {![regexp {SRAMS (\d+)} $report all srams] || $srams == 0} {
  fail "no SRAM macros in the linked netlist"
}
foreach run $runs {
  if {![regexp "RUN $run\n(.*?)END $run" $report all section]} {
    fail "$run: no power report in $folder/power/openroad.log"
  }
  if {![regexp -line {^saif\s+(\d+)} $section all annotated] ||
      ![regexp -line {^unannotated\s+(\d+)} $section all unannotated]} {
    fail "$run: no activity annotation in the power report"
  }
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $section all total] ||
      ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $section all sram]} {
    fail "$run: no total or macro row in the power report"
  }

  # The macro group holds the SRAMs and nothing else
  set cells($run) [expr {$total - $sram}]
  puts [format "%-8s %d pins from SAIF, %d propagated; total %.3f mW, %d SRAMs %.3f mW, standard cells %.3f mW" \
          $run $annotated $unannotated [expr {$total * 1e3}] $srams [expr {$sram * 1e3}] [expr {$cells($run) * 1e3}]]

  # Activity from a netlist whose nets oscillate reads absurd power, whose
  # ratios can pass: on T17's final netlist, where two port nets were
  # driven twice through a loop, the workload run read 3.0e32 mW and idle
  # came out at 0.0% of it. No run of this engine comes near 10 W.
  # The breakdown by level and kind of cell must add up to the same
  # standard-cell power.
  set parts [regexp -all -inline -line "^BREAKDOWN $run .*\$" $section]
  set sum 0.0
  foreach line $parts {
    puts $line
    set sum [expr {$sum + [lindex $line 4]}]
  }
  if {![llength $parts] || abs($sum - 1e3 * $cells($run)) > 0.01 * 1e3 * $cells($run)} {
    fail [format "%s: the breakdown adds up to %.3f mW, not the standard cells' %.3f mW" $run $sum [expr {1e3 * $cells($run)}]]
  }

  if {!($cells($run) > 0.0 && $total < 10.0)} {
    fail "$run: standard-cell power [expr {$cells($run) * 1e3}] mW, total [expr {$total * 1e3}] mW: not a reading of this engine (at most 10 W)"
  }
}

# ==============================================================================
# Ratios
# ==============================================================================

set failed 0
puts "sweeper interval $interval cycles"
foreach run {idle quarter} {
  set ratio [expr {100.0 * $cells($run) / $cells(workload)}]
  set verdict [expr {$ratio <= $limit($run) ? "pass" : "FAIL"}]
  puts [format "%-8s %.1f%% of full load, limit %s%%, %s" $run $ratio $limit($run) $verdict]
  if {$ratio > $limit($run)} {
    set failed 1
  }
}
if {$failed} {
  fail "standard-cell power over its limit"
}
puts "PASS: idle and quarter-load power within their limits"
