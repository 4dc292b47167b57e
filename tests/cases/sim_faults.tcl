# ------------------------------------------------------------------------------
# sim_faults.tcl: planted faults that the simulation checks must catch
# ------------------------------------------------------------------------------

# Run from the project's root by 'make sim-faults'. Each fault is planted in
# a copy under the build folder, and its check must fail with the expected
# message. rtl/ and doc/ are left as they are. SIM_FAULTS names a subset.
source scripts/sim/sim_common.tcl

set folder  [setting SIM_BUILD build/sim]/faults
set faults  [setting SIM_FAULTS {awready_reset bank_enable idle_limit breakdown_gap budget_over contributor_gap spef_gap spef_swap stuck_bit stuck_elsewhere bist_absent scan_bypass}]
set missed  0
file mkdir $folder

proc check_copy {fault script expected settings} {
  global folder missed
  set saved {}
  foreach {name value} $settings {
    lappend saved $name [setting $name]
    set ::env($name) $value
  }
  set start  [clock milliseconds]
  set failed [catch {exec tclsh $script 2>@1} output]
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  foreach {name value} $saved {
    set ::env($name) $value
  }
  set caught [expr {$failed && [string match *$expected* $output]}]
  puts [format "%-16s %-7s %6.1f s" $fault [expr {$caught ? "caught" : "MISSED"}] $seconds]
  if {!$caught} {
    incr missed
    puts $output
  }
}

# Copy of the RTL with one line replaced
proc patched_rtl {name path pattern replacement} {
  global folder
  set root $folder/$name
  file delete -force $root
  file mkdir $root
  file copy rtl $root/rtl
  set text [read_log $root/$path]
  if {[regsub -line $pattern $text $replacement text] != 1} {
    fail "$name: the line to patch is not in $path"
  }
  set channel [open $root/$path w]
  puts -nonewline $channel $text
  close $channel
  return $root
}

# ==============================================================================
# Faults
# ==============================================================================

# csr_awready keeps its old value in reset
if {"awready_reset" in $faults} {
  set root [patched_rtl awready_reset rtl/top/hla_csr.sv {^\s*csr_awready\s*<=\s*1'b0;\s*$} {}]
  check_copy awready_reset scripts/sim/reset_x.tcl "csr_awready unknown" [list RTL_ROOT $root NETLIST {}]
}

# every sketch bank enabled in every cycle outside BIST
if {"bank_enable" in $faults} {
  set root [patched_rtl bank_enable rtl/slice/hla_sketch_bank.sv \
              {^(\s*assign sram_enable\s*=\s*test_active \? test_enable :)\s*enable;} {\1 1'b1;}]
  check_copy bank_enable scripts/sim/sram_enables.tcl "enable without an access" \
    [list RTL_ROOT $root SRAM_TESTS idle]
}

# an idle limit that no design can meet
if {"idle_limit" in $faults} {
  set spec [read_log [setting SPEC doc/spec.rst]]
  if {![regsub -line {^(``test=idle``\s.*\s)[0-9.]+(\s*%\s*)$} $spec {\10.1\2} spec]} {
    fail "doc/spec.rst has no row for ``test=idle``"
  }
  set channel [open $folder/spec.rst w]
  puts -nonewline $channel $spec
  close $channel
  check_copy idle_limit scripts/sim/power_ratios.tcl "over its limit" [list SPEC $folder/spec.rst]
}

# a power breakdown that leaves out the hold buffers, so that its parts
# no longer add up to the standard cells' power
if {"breakdown_gap" in $faults} {
  set text [read_log scripts/sim/power_activity.tcl]
  set line {    puts [format "BREAKDOWN }
  if {[string first $line $text] < 0} {
    fail "breakdown_gap: the breakdown's output line is not in power_activity.tcl"
  }
  set text [string map [list $line "    if {\[lindex \$key 1\] eq \"hold_buffer\"} continue\n$line"] $text]
  set channel [open $folder/power_activity_gap.tcl w]
  puts -nonewline $channel $text
  close $channel
  check_copy breakdown_gap scripts/sim/power_ratios.tcl "the breakdown adds up to" \
    [list POWER_SCRIPT $folder/power_activity_gap.tcl]
}

# an idle budget for the top's other cells that no netlist meets, the
# other budgets as set
if {"budget_over" in $faults} {
  set budgets {}
  set found 0
  foreach {level contributor budget} [setting POWER_BUDGET_IDLE] {
    if {$level eq "top" && $contributor eq "other"} {
      set budget 0.001
      set found 1
    }
    lappend budgets $level $contributor $budget
  }
  if {!$found} {
    fail "budget_over: POWER_BUDGET_IDLE has no budget for top other"
  }
  check_copy budget_over scripts/sim/power_ratios.tcl "MISSED: idle top other" [list POWER_BUDGET_IDLE $budgets]
}

# the counters' registers counted as other cells, so that the breakdown
# still adds up but has no counters for their budget
if {"contributor_gap" in $faults} {
  set text [read_log scripts/sim/power_activity.tcl]
  set match {[string match u_counters.* $leaf]}
  if {[string first $match $text] < 0} {
    fail "contributor_gap: the counters' name pattern is not in power_activity.tcl"
  }
  set text [string map [list $match 0] $text]
  set channel [open $folder/power_activity_counters.tcl w]
  puts -nonewline $channel $text
  close $channel
  check_copy contributor_gap scripts/sim/power_ratios.tcl "which the breakdown does not have" \
    [list POWER_SCRIPT $folder/power_activity_counters.tcl]
}

# the slice's SPEF with every twentieth net left out
if {"spef_gap" in $faults} {
  set source [setting POWER_SLICE_SPEF]
  set text   [read_log $source]
  set nets   [string first "\n*D_NET " $text]
  if {$nets < 0} {
    fail "spef_gap: no nets in $source"
  }
  set kept {}
  set count 0
  foreach net [lrange [split [string map [list "\n*D_NET " \x01] [string range $text $nets end]] \x01] 1 end] {
    if {[incr count] % 20} {
      lappend kept "\n*D_NET $net"
    }
  }
  set channel [open $folder/spef_gap.spef w]
  puts -nonewline $channel [string range $text 0 [expr {$nets - 1}]][join $kept ""]
  close $channel
  check_copy spef_gap scripts/sim/power_ratios.tcl "slices: *% of the nets have parasitics, under POWER_ANNOTATED_PCT" \
    [list POWER_SLICE_SPEF $folder/spef_gap.spef]
}

# the top's SPEF given for the slice's
if {"spef_swap" in $faults} {
  check_copy spef_swap scripts/sim/power_ratios.tcl "connects no instance of hla_top" \
    [list POWER_SLICE_SPEF [setting POWER_TOP_SPEF]]
}

# bit 0 of one flow-table SRAM model reads 1 whatever was written
if {"stuck_bit" in $faults} {
  set models $folder/stuck_bit
  file delete -force $models
  file mkdir $models/rtl
  set source rtl/models
  if {[setting MODELS_ROOT] ne ""} {
    set source [setting MODELS_ROOT]/rtl/models
  }
  file copy $source $models/rtl/models
  set path $models/rtl/models/fakeram7_128x64.sv
  set text [read_log $path]
  if {[regsub -line {^(\s*rd_out <= [^;']+);} $text {\1 | 64'd1;} text] != 1} {
    fail "stuck_bit: the read in fakeram7_128x64.sv is not where it was"
  }
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
  check_copy stuck_bit scripts/sim/mbist_gates.tcl "did not pass" \
    [list MODELS_ROOT $models SIM_BUILD $models/build]
}

# the stuck bit in slice 1's sketch bank 2 expected in bank 3, the other
# stuck bits as set
if {"stuck_elsewhere" in $faults} {
  set planted {}
  set found 0
  foreach fault [setting MBIST_FAULTS] {
    if {[lindex $fault 4] eq "slice 1 bank 2"} {
      set fault [lreplace $fault 4 4 "slice 1 bank 3"]
      set found 1
    }
    lappend planted $fault
  }
  if {!$found} {
    fail "stuck_elsewhere: MBIST_FAULTS has no stuck bit in slice 1 bank 2"
  }
  check_copy stuck_elsewhere scripts/sim/mbist_faults.tcl "names slice 1 bank 2, not slice 1 bank 3" \
    [list MBIST_FAULTS $planted]
}

# a bench run without BIST, in which no SRAM is tested
if {"bist_absent" in $faults} {
  check_copy bist_absent scripts/sim/mbist_gates.tcl "32 SRAMs not exercised by BIST in +test=idle" \
    [list MBIST_TEST idle]
}

# one flop of slice chain 3 left out, its successor taking its SI net
if {"scan_bypass" in $faults} {
  set root $folder/scan_bypass
  file delete -force $root
  set netlist [setting SLICE_NETLIST]
  set report  [setting SLICE_SCAN_REPORT]
  need_files $report
  set text    [read_log [netlist_verilog $netlist $root/written hla_slice]]

  # names with a '/' were made flat when the netlist was written
  set pins {}
  foreach position {100 101} {
    if {![regexp -line "^element 3 $position flop (\\S+) " [read_log $report] all name]} {
      fail "scan_bypass: $report has no flop at position $position of chain 3"
    }
    if {[string first / $name] >= 0} {
      set name [string map {/ _ [ _ ] _ . _} $name]
    }
    set header [string first " \\$name " $text]
    if {$header < 0} {
      set header [string first " $name " $text]
    }
    set end    [string first ";" $text $header]
    set pin    [string first ".SI(" $text $header]
    if {$header < 0 || $pin < 0 || $pin > $end} {
      fail "scan_bypass: no SI pin of $name in the written netlist"
    }
    lappend pins [list [expr {$pin + 4}] [expr {[string first ")" $text $pin] - 1}]]
  }
  lassign $pins before after
  set text [string replace $text {*}$after [string range $text {*}$before]]
  set channel [open $root/hla_slice.v w]
  puts -nonewline $channel $text
  close $channel
  check_copy scan_bypass scripts/sim/scan_shift.tcl "chains of hla_slice fail to shift as reported (3)" \
    [list SCAN_NETLIST $root/hla_slice.v SCAN_REPORT $report SIM_BUILD $root/build]
}

# ==============================================================================
# Verdict
# ==============================================================================

if {$missed > 0} {
  fail "$missed planted faults missed"
}
puts "PASS: every planted fault was caught"
