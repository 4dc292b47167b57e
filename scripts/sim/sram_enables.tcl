# ------------------------------------------------------------------------------
# sram_enables.tcl: SRAM enables against the accesses that the rules need
# ------------------------------------------------------------------------------

# Run from the project's root on the RTL (RTL_ROOT for another copy). The
# bench's workload, quarter and idle runs count, for every SRAM, the cycles
# with its enable asserted, and for every slice the requests and decisions
# at its ports. An access is a read or write that the processing rules of
# the specification call for:
#
#   flow-table way   reads: every record, sweep and flush operation
#                    writes: every decision on the way, one sweep write per
#                    sweep operation, and the clearing after each reset
#   sketch bank h    reads: hits that carry hop h, and every export
#                    writes: hits that carry hop h, inserts and evictions
#   key store        reads: every export of its slice
#                    writes: inserts and evictions of its slice
#   export queue     reads and writes: three rows for every export
#
# An SRAM with more reads or writes than that is enabled without an access.
source [file join [file dirname [info script]] sim_common.tcl]

need_tools verilator
set folder [setting SIM_BUILD build/sim]
set root   [setting RTL_ROOT .]
set tests  [setting SRAM_TESTS {workload quarter idle}]
set bench  [expr {$root eq "." ? "rtl_bench" : "rtl_bench_[file tail $root]"}]
set binary [rtl_bench $folder/$bench $root]
file mkdir $folder/sram_enables

# Rows of one export record in the export queue (three 256-bit beats)
set export_rows 3

# Counts of one run against the accesses; returns the SRAMs over them
proc judge {name text} {
  global export_rows

  # Slice requests and decisions
  set slices {}
  foreach {all s records sweeps flushes clearings} [regexp -all -inline -line \
      {^SLICE \S*u_slice(\d)\S* records (\d+) sweeps (\d+) flushes (\d+) clearings (\d+)$} $text] {
    dict set slices $s records $records
    dict set slices $s sweeps $sweeps
    dict set slices $s flushes $flushes
    dict set slices $s clearings $clearings
  }
  foreach {all s hits inserts evictions ageouts flushed} [regexp -all -inline -line \
      {^SLICE \S*u_slice(\d)\S* hits (\d+) inserts (\d+) evictions (\d+) ageouts (\d+) flushed (\d+)$} $text] {
    dict set slices $s hits $hits
    dict set slices $s inserts $inserts
    dict set slices $s evictions $evictions
    dict set slices $s exports [expr {$evictions + $ageouts + $flushed}]
  }
  foreach {all s way0 way1 hop0 hop1 hop2 hop3} [regexp -all -inline -line \
      {^SLICE \S*u_slice(\d)\S* way_writes (\d+) (\d+) hop_hits (\d+) (\d+) (\d+) (\d+)$} $text] {
    dict set slices $s way_writes [list $way0 $way1]
    dict set slices $s hop_hits [list $hop0 $hop1 $hop2 $hop3]
  }
  if {[dict size $slices] == 0} {
    fail "$name: no slice counts in the run's output"
  }
  set all_exports 0
  dict for {s counts} $slices {
    foreach key {records hits way_writes} {
      if {![dict exists $counts $key]} {
        fail "$name: slice $s counts are incomplete"
      }
    }
    incr all_exports [dict get $counts exports]
  }

  # Allowed reads and writes of each SRAM
  set totals   {}
  set failures 0
  set srams [regexp -all -inline -line \
      {^SRAM (\S+) words (\d+) reads (\d+) writes (\d+) enabled (\d+)$} $text]
  if {[llength $srams] == 0} {
    fail "$name: no SRAM counts in the run's output"
  }
  foreach {all path words reads writes enabled} $srams {
    if {[regexp {u_slice(\d)\.u_flow_table\.g_way\[(\d)\]} $path all s w]} {
      set counts [dict get $slices $s]
      set group  "flow table"
      set read_limit  [expr {[dict get $counts records] + [dict get $counts sweeps] + [dict get $counts flushes]}]
      set write_limit [expr {[lindex [dict get $counts way_writes] $w] + [dict get $counts sweeps] \
                               + $words * [dict get $counts clearings]}]
    } elseif {[regexp {u_slice(\d)\.g_bank\[(\d)\]} $path all s h]} {
      set counts [dict get $slices $s]
      set group  "sketch banks"
      set read_limit  [expr {[lindex [dict get $counts hop_hits] $h] + [dict get $counts exports]}]
      set write_limit [expr {[lindex [dict get $counts hop_hits] $h] + [dict get $counts inserts] \
                               + [dict get $counts evictions]}]
    } elseif {[regexp {u_keystore\.g_slice\[(\d)\]} $path all s]} {
      set counts [dict get $slices $s]
      set group  "key store"
      set read_limit  [dict get $counts exports]
      set write_limit [expr {[dict get $counts inserts] + [dict get $counts evictions]}]
    } elseif {[regexp {u_export\.g_rf\[(\d)\]} $path all i]} {
      set group  "export queue"
      set read_limit  [expr {$export_rows * $all_exports}]
      set write_limit $read_limit
    } else {
      fail "$name: SRAM $path belongs to no known group"
    }

    dict lappend totals $group [list $reads $read_limit $writes $write_limit]
    if {$reads > $read_limit || $writes > $write_limit} {
      incr failures
      puts [format "%-8s %s: %d reads for %d accesses, %d writes for %d" $name $path $reads $read_limit \
              $writes $write_limit]
    }
  }

  # One line per group
  dict for {group rows} $totals {
    set sums {0 0 0 0}
    foreach row $rows {
      set sums [lmap sum $sums value $row {expr {$sum + $value}}]
    }
    puts [format "%-14s %-13s %2d SRAMs, %7d reads for %7d, %7d writes for %7d" $name $group [llength $rows] \
            {*}$sums]
  }
  return $failures
}

set failures 0
foreach test $tests {
  set text [bench_run $binary $folder/sram_enables/$test.log +test=$test]
  incr failures [judge $test $text]

  # The idle window once more, alone: only sweep operations may enable SRAMs there
  if {$test eq "idle"} {
    set window [list +window_from_ns=[figure $text idle_start_ns] +window_to_ns=[figure $text idle_end_ns]]
    set text [bench_run $binary $folder/sram_enables/idle_window.log [concat +test=idle $window]]
    incr failures [judge "idle window" $text]
  }
}

if {$failures > 0} {
  fail "$failures SRAM counts show an enable without an access"
}
puts "PASS: no SRAM is enabled without an access in runs [join $tests {, }]"
