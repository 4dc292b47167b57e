# ------------------------------------------------------------------------------
# mbist_faults.tcl: stuck SRAM bits reported through the TAP
# ------------------------------------------------------------------------------

# Run from the project's root with NETLIST and SLICE_NETLIST, as for
# mbist_gates.tcl, whose gate-level build it shares. MBIST_FAULTS lists the
# stuck bits, one run each: the SRAM's instance under the top, word, bit,
# stuck value, and the SRAM that MBIST_STATUS must name.
source [file join [file dirname [info script]] sim_common.tcl]

need_tools verilator yosys openroad
set folder [setting SIM_BUILD build/sim]
set top    [setting NETLIST]
set slice  [setting SLICE_NETLIST]
if {$top eq "" || $slice eq ""} {
  fail "NETLIST and SLICE_NETLIST must name the top's and the slice's netlists"
}
set top    [netlist_verilog $top $folder/netlists hla_top]
set slice  [netlist_verilog $slice $folder/netlists hla_slice]
set faults [setting MBIST_FAULTS]
if {[llength $faults] == 0} {
  fail "MBIST_FAULTS lists no stuck bits"
}

# FAIL bit n of MBIST_STATUS, as the interface specification numbers them
proc sram_name {number} {
  if {$number < 24} {
    set slice [expr {$number / 6}]
    set index [expr {$number % 6}]
    if {$index < 2} {
      return "slice $slice way $index"
    }
    return "slice $slice bank [expr {$index - 2}]"
  }
  if {$number < 28} {
    return "key store [expr {$number - 24}]"
  }
  return "export queue [expr {$number - 28}]"
}

proc flat {name} {
  return [string map {. _ [ _ ] _ / _} $name]
}

# The SRAM that each fault names, found in the netlists by its flat name,
# and every kind of SRAM that they hold given a fault
set srams [sram_instances $top $slice]
set kinds {}
dict for {path sram} $srams {
  dict set kinds [lindex $sram 0] {}
}
set planned {}
foreach fault $faults {
  lassign $fault instance word bit_index value expected
  set found {}
  dict for {path sram} $srams {
    if {[flat $path] eq [flat hla_tb.dut.$instance]} {
      set found $path
      dict lappend kinds [lindex $sram 0] $instance
    }
  }
  if {$found eq ""} {
    fail "no SRAM of the netlists is named $instance"
  }
  lappend planned [list $found $instance $word $bit_index $value $expected]
}
dict for {kind instances} $kinds {
  if {[llength $instances] == 0} {
    fail "no stuck bit is planted in an SRAM of kind $kind"
  }
}

set start  [clock milliseconds]
set binary [gate_bench $folder/gate_bench $top $slice]
file mkdir $folder/mbist_faults

# ==============================================================================
# Runs
# ==============================================================================

# A run without a fault first, then one run for each stuck bit
set missed {}
set rows   {}
set number 0
foreach fault [concat [list {{} {} {} {} {} {}}] $planned] {
  lassign $fault path instance word bit_index value expected
  set plusargs +test=mbist_status
  if {$path ne ""} {
    lappend plusargs +stuck_sram=$instance +stuck_word=$word +stuck_bit=$bit_index +stuck_value=$value
  }
  set text [bench_run $binary $folder/mbist_faults/run$number.log $plusargs]
  incr number

  if {![regexp -line {^MBIST_STATUS ([0-9a-f]{9}) } $text all word_text]} {
    fail "run [join $plusargs] printed no MBIST_STATUS"
  }
  set cycles n/a
  regexp -line {^run: DONE (\d+) cycles} $text all cycles
  set status [expr {"0x$word_text"}]
  set fail_bits [expr {$status >> 4}]
  set named {}
  for {set n 0} {$n < 32} {incr n} {
    if {($fail_bits >> $n) & 1} {
      lappend named [sram_name $n]
    }
  }
  set done    [expr {$status & 1}]
  set pass    [expr {($status >> 1) & 1}]
  set aborted [expr {($status >> 2) & 1}]

  if {$path eq ""} {
    set label "no fault"
    set expected_names {}
  } else {
    set label $instance
    set expected_names [list $expected]
    set stuck [regexp -all -inline -line {^STUCK .*$} $text]
    if {[llength $stuck] != 1 || [string first "STUCK $path number " [lindex $stuck 0]] != 0} {
      lappend missed "$instance: the bench planted [llength $stuck] stuck bits ([join $stuck {; }])"
    }
  }
  set shown [expr {[llength $named] ? [join $named ", "] : "none"}]
  lappend rows [list $label 0x$word_text $shown $cycles]
  if {!$done || $aborted || $pass != ([llength $expected_names] == 0) || $named ne $expected_names} {
    set wanted [expr {[llength $expected_names] ? $expected : "none"}]
    lappend missed "$label: MBIST_STATUS 0x$word_text (DONE $done, PASS $pass, ABORTED $aborted) names $shown, not $wanted"
  }
}

# ==============================================================================
# Verdict
# ==============================================================================

puts [format "  %-46s %-13s %-18s %s" "stuck bit in" "MBIST_STATUS" "failing SRAM" "DONE after drain"]
foreach row $rows {
  lassign $row label word_text shown cycles
  puts [format "  %-46s %-13s %-18s %s cycles" $label $word_text $shown $cycles]
}
if {[llength $missed] > 0} {
  puts [join $missed \n]
  fail "[llength $missed] of [llength $rows] BIST runs reported other than expected"
}
puts [format "PASS: %d stuck bits reported at their SRAMs through the TAP, over %d kinds (%.0f s)" [llength $planned] \
        [dict size $kinds] [expr {([clock milliseconds] - $start) / 1000.0}]]
