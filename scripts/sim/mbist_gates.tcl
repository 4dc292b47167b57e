# ------------------------------------------------------------------------------
# mbist_gates.tcl: memory BIST on the netlists of both levels
# ------------------------------------------------------------------------------

# Run from the project's root with NETLIST (the top) and SLICE_NETLIST, each
# a Verilog netlist or a database. Both are required, because a run with the
# slice as RTL is the sign-off command's own gate-level bench. Icarus cannot
# compile the bench, so this is Verilator with cell models from Liberty. The
# build is the one traced for the power check, so that one build serves both.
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
set text   [bench_run $binary $folder/mbist/mbist.log +test=mbist]

foreach line [split $text \n] {
  if {[regexp {DONE|MBIST|^records} $line]} {
    puts "  $line"
  }
}
puts [format "PASS: memory BIST on %s and %s (%.0f s)" [file tail $top] [file tail $slice] \
        [expr {([clock milliseconds] - $start) / 1000.0}]]
