# ------------------------------------------------------------------------------
# scan_shift.tcl: scan shift through every chain of one level
# ------------------------------------------------------------------------------

# Run from the project's root with SCAN_NETLIST (a netlist or database) and
# SCAN_REPORT (the scan_chains.rpt of its stitch). A top that holds slices
# takes their netlist from SLICE_NETLIST. Each load lasts the longest chain
# plus SCAN_MARGIN cycles.
source [file join [file dirname [info script]] sim_common.tcl]

need_tools iverilog vvp yosys
set netlist [setting SCAN_NETLIST]
set report  [setting SCAN_REPORT]
set margin  [setting SCAN_MARGIN 64]
set seed    [setting SCAN_SEED 1]
if {$netlist eq "" || $report eq ""} {
  fail "SCAN_NETLIST and SCAN_REPORT must name a netlist and its chain report"
}
need_files $netlist $report
if {[file extension $netlist] eq ".odb"} {
  need_tools openroad
}

# ==============================================================================
# Chain report
# ==============================================================================

# Every flop inverts (QN only) and a lockup latch does not, so a chain's
# length counts flops alone, those of the blocks on it included.
set text [read_log $report]
if {![regexp -line {^# (\w+): (\d+) chains, \d+ own flops, (\d+) blocks, \d+ lockup latches$} \
        $text all level chains blocks]} {
  fail "$report has no summary line"
}
set lengths {}
set counted {}
foreach line [split $text \n] {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    chain {
      if {![regexp {^chain (\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\] length (\d+) } $line \
              all chain input output length] || $input != $chain || $output != $chain} {
        fail "$report: cannot read '$line'"
      }
      dict set lengths $chain $length
    }
    element {
      lassign $fields - chain position kind name clock block_chain block_length
      switch -- $kind {
        flop    {dict incr counted $chain}
        block   {dict incr counted $chain $block_length}
        lockup  {}
        default {fail "$report: cannot read '$line'"}
      }
    }
  }
}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $lengths $chain]} {
    fail "$report has no line for chain $chain"
  }
  set listed [expr {[dict exists $counted $chain] ? [dict get $counted $chain] : 0}]
  if {$listed != [dict get $lengths $chain]} {
    fail "$report: chain $chain lists $listed flops but has length [dict get $lengths $chain]"
  }
}
if {[dict size $lengths] != $chains} {
  fail "$report lists [dict size $lengths] chains, not $chains"
}

# ==============================================================================
# Netlists
# ==============================================================================

switch -- $level {
  hla_slice {set defines {}}
  hla_top   {set defines {-DHLA_SCAN_TOP}}
  default   {fail "$report is for $level, which the bench does not know"}
}

set build  [setting SIM_BUILD build/sim]
set folder $build/scan_shift/$level
file mkdir $folder
set sources [list [netlist_verilog $netlist $folder $level]]
if {![regexp -line "^module $level\\s*\\(" [read_log [lindex $sources 0]]]} {
  fail "[lindex $sources 0] holds no module $level"
}
if {$blocks > 0} {
  set slice [setting SLICE_NETLIST]
  if {$slice eq ""} {
    fail "$level holds $blocks slices, and SLICE_NETLIST names no slice netlist"
  }
  lappend sources [netlist_verilog $slice $folder hla_slice]
}
set models [cell_models $build/cells]
check_cells $sources [concat $models [macro_models]]

# ==============================================================================
# Run
# ==============================================================================

set cycles [expr {[tcl::mathfunc::max {*}[dict values $lengths]] + $margin}]
set total  [expr {3 * $cycles}]
set binary $folder/scan_shift.vvp
set seconds [timed_run $folder/build.log iverilog -g2012 -o $binary -s hla_scan_tb \
               -Phla_scan_tb.CHAINS=$chains {*}$defines {*}$models {*}[macro_models] {*}$sources \
               scripts/sim/hla_scan_tb.sv]
puts [format "%-36s %8.1f s" "build $level" $seconds]
set seconds [timed_run $folder/shift.log vvp -n $binary +cycles=$cycles +seed=$seed]
puts [format "%-36s %8.1f s" "shift $total cycles" $seconds]

# ==============================================================================
# Streams
# ==============================================================================

# One string of bits per chain and side, in shift order
set text [read_log $folder/shift.log]
if {![regexp -line "^SHIFT DONE $total\$" $text]} {
  fail "the bench did not finish its $total cycles ($folder/shift.log)"
}
set lines 0
foreach {all cycle input output} [regexp -all -inline -line {^shift (\d+) (\S+) (\S+)$} $text] {
  if {$cycle != $lines || [string length $input] != $chains || [string length $output] != $chains} {
    fail "cannot read line $lines of $folder/shift.log"
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    append inputs($chain)  [string index $input end-$chain]
    append outputs($chain) [string index $output end-$chain]
  }
  incr lines
}
if {$lines != $total} {
  fail "$folder/shift.log holds $lines cycles, not $total"
}

# Smallest delay, with its inversion, at which the output repeats the input
# for the rest of the run. The window never falls below one load, so a
# random match is out of the question.
proc shift_delay {input output limit} {
  set inverse [string map {0 1 1 0} $input]
  for {set delay 0} {$delay <= $limit} {incr delay} {
    set seen [string range $output $delay end]
    foreach {stream inverted} [list $input 0 $inverse 1] {
      if {[string range $seen 0 15] eq [string range $stream 0 15] &&
          $seen eq [string range $stream 0 end-$delay]} {
        return [list $delay $inverted]
      }
    }
  }
  return {}
}

# Bits of one load that come back wrong after the reported length
proc load_errors {input output length inverted first count} {
  set errors 0
  for {set cycle $first} {$cycle < $first + $count} {incr cycle} {
    set bit [string index $input $cycle]
    if {$inverted} {
      set bit [expr {$bit eq "0" ? "1" : "0"}]
    }
    if {[string index $output [expr {$cycle + $length}]] ne $bit} {
      incr errors
    }
  }
  return $errors
}

# ==============================================================================
# Verdict
# ==============================================================================

puts [format "%5s %8s %8s %7s %7s %7s %7s  %s" chain length observed inverts seen "load a" "load b" result]
set failed {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set input    $inputs($chain)
  set output   $outputs($chain)
  set length   [dict get $lengths $chain]
  set inverted [expr {$length % 2}]
  set errors_a [load_errors $input $output $length $inverted 0 $cycles]
  set errors_b [load_errors $input $output $length $inverted $cycles $cycles]
  set found    [shift_delay $input $output [expr {2 * $cycles}]]
  if {$found eq {}} {
    lassign {none -} observed seen
  } else {
    lassign $found observed seen
    set seen [expr {$seen ? "yes" : "no"}]
  }
  set pass [expr {$observed eq $length && $seen eq ($inverted ? "yes" : "no") &&
                  $errors_a == 0 && $errors_b == 0}]
  if {!$pass} {
    lappend failed $chain
  }
  puts [format "%5d %8d %8s %7s %7s %7d %7d  %s" $chain $length $observed \
          [expr {$inverted ? "yes" : "no"}] $seen $errors_a $errors_b [expr {$pass ? "pass" : "FAIL"}]]
}

if {[llength $failed] > 0} {
  fail "[llength $failed] of $chains chains of $level fail to shift as reported ([join $failed {, }])"
}
puts "PASS: all $chains chains of $level shift two loads with the reported lengths"
