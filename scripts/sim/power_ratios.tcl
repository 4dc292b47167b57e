# ------------------------------------------------------------------------------
# power_ratios.tcl: idle and quarter-load power against full load
# ------------------------------------------------------------------------------

# Run from the project's root with NETLIST (the top) and SLICE_NETLIST, each
# a Verilog netlist or a database. The RTL bench gives each run's measured
# window (its FIGURE *_start_ns and *_end_ns), the netlist bench dumps SAIF
# over that window, and OpenROAD reports power at the typical corner on
# pin capacitance alone, since no parasitics are read. Standard-cell power
# leaves the SRAM macros out. SPEC may name another copy of the
# specification, which holds the limits. The figures are written to
# power/summary.csv in the build folder.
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
# The cells' corner, for the record
set corners {}
foreach path [glob $folder/cells/liberty/*.lib] {
  set channel [open $path]
  set text [read $channel 16384]
  close $channel
  if {![regexp {_(TT|SS|FF)_} [file tail $path] all process] ||
      ![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)} $text all voltage] ||
      ![regexp -line {^\s*nom_temperature\s*:\s*(-?[0-9.]+)} $text all temperature]} {
    fail "$path gives no process corner, nom_voltage or nom_temperature"
  }
  lappend corners [list $process $voltage $temperature]
}
if {[llength [lsort -unique $corners]] != 1} {
  fail "the cells' Liberty is of more than one corner: [lsort -unique $corners]"
}
lassign [lindex $corners 0] process voltage temperature

set clocks {}
foreach clock [dict get [design hla_top] clocks] {
  lappend clocks [dict get $clock port] [expr {[dict get $clock period_ns] * 1000.0}]
}
set ::env(POWER_LEF)      $lef
set ::env(POWER_LIBERTY)  $liberty
set ::env(POWER_NETLISTS) [list $top $slice]
set ::env(POWER_CLOCKS)   $clocks
set ::env(POWER_SAIFS)    $saifs
# POWER_SCRIPT lets a planted fault run a changed copy of the power script.
set power_script [setting POWER_SCRIPT scripts/sim/power_activity.tcl]
need_files $power_script
set seconds [timed_run $folder/power/openroad.log openroad -no_init -no_splash -exit $power_script]
puts [format "%-36s %8.1f s" "openroad power" $seconds]
set report [read_log $folder/power/openroad.log]

if {![regexp {SRAMS (\d+)} $report all srams] || $srams == 0} {
  fail "no SRAM macros in the linked netlist"
}
set figures [dict create]
foreach run $runs {
  if {![regexp "RUN $run\n(.*?)END $run" $report all section]} {
    fail "$run: no power report in $folder/power/openroad.log"
  }
  set pins 0
  foreach {all source count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $section] {
    set pins [expr {$pins + $count}]
    set annotation($source) $count
  }
  if {![info exists annotation(saif)] || $pins == 0} {
    fail "$run: no activity annotation in the power report"
  }
  set annotated($run) [list $annotation(saif) $pins [expr {100.0 * $annotation(saif) / $pins}]]
  array unset annotation

  # OpenSTA sums its Total row in single precision with the SRAMs' 60 to
  # 90 mW in it, and on T20's quarter run that row read 0.021 mW under
  # the sum of the rows above it. The cells' power is therefore the sum of
  # their own rows, and the macro row holds the SRAMs and nothing else.
  foreach group {Sequential Combinational Clock Macro Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $section all group_power($group)]} {
      fail "$run: no $group row in the power report"
    }
  }
  set cells($run)  [expr {1e3 * ($group_power(Sequential) + $group_power(Combinational) + $group_power(Clock))}]
  set macros($run) [expr {1e3 * $group_power(Macro)}]
  set total $group_power(Total)
  puts [format "%-8s %d of %d pins from SAIF (%.1f%%); total %.3f mW, %d SRAMs %.3f mW, standard cells %.3f mW" \
          $run {*}$annotated($run) [expr {$total * 1e3}] $srams $macros($run) $cells($run)]

  # Activity from a netlist whose nets oscillate reads absurd power, whose
  # ratios can pass: on T17's final netlist, where two port nets were
  # driven twice through a loop, the workload run read 3.0e32 mW and idle
  # came out at 0.0% of it. No run of this engine comes near 10 W.
  if {!($cells($run) > 0.0 && $total < 10.0)} {
    fail "$run: standard-cell power $cells($run) mW, total [expr {$total * 1e3}] mW: not a reading of this engine (at most 10 W)"
  }

  # The contributors at each level must add up to the same standard-cell power
  set sum 0.0
  foreach {line level contributor power} [regexp -all -inline -line "^BREAKDOWN $run\\s+(\\S+)\\s+(\\S+)\\s+(\\S+) mW.*\$" $section] {
    puts $line
    dict set figures $run $level $contributor $power
    set sum [expr {$sum + $power}]
  }
  if {![dict exists $figures $run] || abs($sum - $cells($run)) > 0.001 * $cells($run)} {
    fail [format "%s: the breakdown adds up to %.4f mW, not the standard cells' %.4f mW" $run $sum $cells($run)]
  }
  set kinds($run) [regexp -all -inline -line "^KIND $run .*\$" $section]
  if {![llength $kinds($run)]} {
    fail "$run: no power by kind of cell in the power report"
  }
}

# ==============================================================================
# Ratios and budgets
# ==============================================================================

set missed {}
puts "sweeper interval $interval cycles"
foreach run {idle quarter} {
  set ratio($run) [expr {100.0 * $cells($run) / $cells(workload)}]
  set verdict [expr {$ratio($run) <= $limit($run) ? "pass" : "FAIL"}]
  puts [format "%-8s %.1f%% of full load, limit %s%%, %s" $run $ratio($run) $limit($run) $verdict]
  if {$ratio($run) > $limit($run)} {
    lappend missed [format "%s standard-cell power %.1f%% of full load, over its limit of %s%%" $run $ratio($run) $limit($run)]
  }
}

# POWER_BUDGET_IDLE and POWER_BUDGET_QUARTER hold a level, a contributor
# and its budget in mW in turn. Every contributor of the idle run has one.
set budgets [dict create]
foreach run {idle quarter} {
  set name POWER_BUDGET_[string toupper $run]
  set text [setting $name]
  if {[llength $text] % 3 != 0 || ($run eq "idle" && ![llength $text])} {
    fail "$name must hold a level, a contributor and mW in turn"
  }
  foreach {level contributor budget} $text {
    if {![string is double -strict $budget]} {
      fail "$name: the budget of $level $contributor is not a number ($budget)"
    }
    if {![dict exists $figures $run $level $contributor]} {
      fail "$run: $name budgets $level $contributor, which the breakdown does not have"
    }
    dict set budgets $run $level $contributor $budget
  }
}
dict for {level parts} [dict get $figures idle] {
  foreach contributor [dict keys $parts] {
    if {![dict exists $budgets idle $level $contributor]} {
      fail "idle: $level $contributor has no budget in POWER_BUDGET_IDLE"
    }
  }
}
puts [format "%-8s %-7s %-14s %10s %10s" run level contributor mW budget]
dict for {run levels} $budgets {
  dict for {level parts} $levels {
    dict for {contributor budget} $parts {
      set power [dict get $figures $run $level $contributor]
      set verdict [expr {$power <= $budget ? "pass" : "FAIL"}]
      puts [format "%-8s %-7s %-14s %10.4f %10.4f %s" $run $level $contributor $power $budget $verdict]
      if {$power > $budget} {
        lappend missed [format "%s %s %s %.4f mW, over its budget of %s mW" $run $level $contributor $power $budget]
      }
    }
  }
}

# ==============================================================================
# Record
# ==============================================================================

set rows [list [list section run level item value unit]]
lappend rows [list setting {} {} generator scripts/sim/power_ratios.tcl {}]
lappend rows [list setting {} {} top_netlist [setting NETLIST] {}]
lappend rows [list setting {} {} slice_netlist [setting SLICE_NETLIST] {}]
lappend rows [list setting {} {} corner $process {}]
lappend rows [list setting {} {} voltage $voltage V]
lappend rows [list setting {} {} temperature $temperature C]
lappend rows [list setting {} {} parasitics none {}]
lappend rows [list setting {} {} sweeper_interval $interval cycles]
foreach run $runs {
  lappend rows [list window $run {} from $from($run) ns] [list window $run {} to $to($run) ns]
  lassign $annotated($run) count pins share
  lappend rows [list activity $run {} pins_from_saif $count pins] [list activity $run {} pins $pins pins] \
    [list activity $run {} share_from_saif [format %.2f $share] %]
  lappend rows [list power $run {} standard_cells [format %.4f $cells($run)] mW] \
    [list power $run {} macros [format %.4f $macros($run)] mW]
}
foreach run {idle quarter} {
  lappend rows [list ratio $run {} of_full_load [format %.2f $ratio($run)] %] [list ratio $run {} limit $limit($run) %]
}
dict for {run levels} $figures {
  dict for {level parts} $levels {
    dict for {contributor power} $parts {
      lappend rows [list breakdown $run $level $contributor $power mW]
    }
  }
}
foreach run $runs {
  foreach line $kinds($run) {
    lassign [lrange $line 2 end] level contributor kind power unit count
    lappend rows [list kind $run $level $contributor/$kind $power mW] [list cells $run $level $contributor/$kind $count cells]
  }
}
dict for {run levels} $budgets {
  dict for {level parts} $levels {
    dict for {contributor budget} $parts {
      lappend rows [list budget $run $level $contributor $budget mW]
    }
  }
}
set channel [open $folder/power/summary.csv w]
foreach row $rows {
  puts $channel [join $row ,]
}
close $channel
puts "summary in $folder/power/summary.csv"

if {[llength $missed]} {
  foreach line $missed {
    puts "MISSED: $line"
  }
  fail "[llength $missed] power limits and budgets missed"
}
puts "PASS: idle and quarter-load power within their limits and budgets"
