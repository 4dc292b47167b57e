# ------------------------------------------------------------------------------
# mbist_gates.tcl: memory BIST on the netlists of both levels
# ------------------------------------------------------------------------------

# Run from the project's root with NETLIST (the top) and SLICE_NETLIST, each
# a Verilog netlist or a database. Both are required, because a run with the
# slice as RTL is the sign-off command's own gate-level bench. Icarus cannot
# compile the bench, so this is Verilator with cell models from Liberty. The
# build is the one traced for the power check, so that one build serves both.
# MBIST_TEST names another bench run, for the bad-input case.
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

set start  [clock milliseconds]
set binary [gate_bench $folder/gate_bench $top $slice]
file mkdir $folder/mbist
set test   [setting MBIST_TEST mbist]
set text   [bench_run $binary $folder/mbist/$test.log +test=$test]

foreach line [split $text \n] {
  if {[regexp {DONE|MBIST|^records} $line]} {
    puts "  $line"
  }
}

# ==============================================================================
# SRAMs under BIST
# ==============================================================================

# Every SRAM of both netlists must have each of its words read and written
# while the controller is in its test state.
set counted {}
foreach {all path words read written reads writes} \
    [regexp -all -inline -line {^BIST (\S+) words (\d+) read (\d+) written (\d+) reads (\d+) writes (\d+)$} $text] {
  dict set counted $path [list $words $read $written $reads $writes]
}
set srams  [sram_instances $top $slice]
set missed {}
foreach level {hla_top hla_slice} {
  set total($level)        0
  set exercised($level)    0
  set read_counts($level)  {}
  set write_counts($level) {}
}
dict for {path sram} $srams {
  lassign $sram kind level
  incr total($level)
  if {![dict exists $counted $path]} {
    lappend missed "$path (no counter)"
    continue
  }
  lassign [dict get $counted $path] words read written read_count write_count
  lappend read_counts($level) $read_count
  lappend write_counts($level) $write_count
  if {$read == $words && $written == $words} {
    incr exercised($level)
  } else {
    lappend missed "$path ($kind: $read of $words words read, $written written)"
  }
}

proc spread {values} {
  if {[llength $values] == 0} {
    return none
  }
  return "[tcl::mathfunc::min {*}$values] to [tcl::mathfunc::max {*}$values]"
}

puts [format "  %-10s %6s %10s %18s %18s" level SRAMs exercised "reads per SRAM" "writes per SRAM"]
foreach level {hla_top hla_slice} {
  puts [format "  %-10s %6d %10d %18s %18s" $level $total($level) $exercised($level) [spread $read_counts($level)] \
          [spread $write_counts($level)]]
}
if {[dict size $counted] != [dict size $srams]} {
  lappend missed "the bench counted [dict size $counted] SRAMs, the netlists hold [dict size $srams]"
}
if {[llength $missed] > 0} {
  puts [join $missed \n]
  fail "[llength $missed] SRAMs not exercised by BIST in +test=$test"
}

puts [format "PASS: memory BIST on %s and %s, %d of %d SRAMs exercised (%.0f s)" [file tail $top] [file tail $slice] \
        [dict size $srams] [dict size $srams] [expr {([clock milliseconds] - $start) / 1000.0}]]
