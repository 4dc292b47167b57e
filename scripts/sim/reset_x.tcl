# ------------------------------------------------------------------------------
# reset_x.tcl: four-state reset simulation of the engine
# ------------------------------------------------------------------------------

# Run from the project's root: tclsh scripts/sim/reset_x.tcl. NETLIST (a top
# netlist or database) adds a gate-level run, with SLICE_NETLIST for the
# slices or else their RTL. RTL_ROOT points at another copy of the sources.
source [file join [file dirname [info script]] sim_common.tcl]

need_tools iverilog vvp yosys
set folder [setting SIM_BUILD build/sim]/reset_x
set root   [setting RTL_ROOT .]
file mkdir $folder

# Minimum reset from the specification
set spec [read_log doc/spec.rst]
if {![regexp {minimum\s+``rst_n``\s+pulse\s+is\s+(\d+)\s+``core_clk``\s+cycles} $spec all reset_cycles]} {
  fail "doc/spec.rst gives no minimum rst_n pulse in core_clk cycles"
}

proc sources_at {root files} {
  set found {}
  foreach path $files {
    need_files $root/$path
    lappend found $root/$path
  }
  return $found
}

# ==============================================================================
# Runs
# ==============================================================================

# Icarus cannot elaborate some of the RTL's packed-array loops, so RTL runs
# take Yosys's elaboration of it (flattened, processes only, no
# optimization), which keeps every register and its reset as written. The
# SRAM models read the bench's fault package, so they stay out of it and go
# to Icarus as written.
proc elaborate {top files folder} {
  set elaborated $folder/${top}_rtl.v
  set stubs      $folder/model_stubs.sv
  set channel [open $stubs w]
  foreach model [macro_models] {
    if {[regexp {(module\s+fake\w+\s*\([^;]*\);)} [read_log $model] all header]} {
      puts $channel "(* blackbox *)\n$header\nendmodule\n"
    }
  }
  close $channel
  set script [open $folder/elaborate_$top.ys w]
  puts $script "read_verilog -lib scripts/sim/hla_icg_cells.v"
  puts $script "read_slang $stubs $files"
  puts $script "hierarchy -check -top $top"
  puts $script "proc"
  puts $script "bwmuxmap"
  puts $script "write_verilog -noattr $elaborated"
  close $script
  timed_run $folder/elaborate_$top.log yosys -q -l $folder/elaborate_$top.yosys.log -s $folder/elaborate_$top.ys
  return $elaborated
}

set rtl  [elaborate hla_top [sources_at $root [rtl_files]] $folder]
set runs [list rtl [concat $rtl scripts/sim/hla_icg_cells.v [macro_models]]]

set netlist [setting NETLIST]
if {$netlist ne ""} {
  set models [cell_models [setting SIM_BUILD build/sim]/cells]
  set top    [netlist_verilog $netlist $folder hla_top]
  set slice  [setting SLICE_NETLIST]
  if {$slice ne ""} {
    set slice [netlist_verilog $slice $folder hla_slice]
    check_cells [list $top $slice] [concat $models [macro_models]]
  } else {
    check_cells [list $top] [concat $models [macro_models]]
    set slice [elaborate hla_slice [sources_at $root [slice_rtl_files]] $folder]
  }
  lappend runs netlist [concat $models [macro_models] $top $slice]
}

set failed {}
foreach {name sources} $runs {
  set binary $folder/$name.vvp
  set build  [timed_run $folder/$name.build.log iverilog -g2012 -o $binary -s hla_reset_tb \
                {*}$sources scripts/sim/hla_reset_tb.sv]
  set run    [timed_run $folder/$name.log vvp -n $binary +reset_cycles=$reset_cycles]
  set text   [read_log $folder/$name.log]
  foreach line [split $text \n] {
    if {[regexp {^output|^checked} $line]} {
      puts "$name: $line"
    }
  }
  if {![regexp {RESET PASS} $text]} {
    lappend failed $name
  }
  puts [format "%-8s build %7.1f s, run %7.1f s, %s" $name $build $run \
          [expr {[regexp {RESET PASS} $text] ? "pass" : "FAIL"}]]
}

if {[llength $failed] > 0} {
  fail "control outputs unknown after a $reset_cycles-cycle reset: [join $failed {, }]"
}
puts "PASS: no control output is unknown after a $reset_cycles-cycle reset"
