# ------------------------------------------------------------------------------
# check_scan.tcl: stitched chains and test controls of a database
# ------------------------------------------------------------------------------

# Run by the flow's 'make run' on a database after the stitch. The chains are
# traced through buffers from each scan_in port and compared with the
# stitch's report, which the shift simulation reads.
read_db $::env(CHECK_DB)

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

set block   [ord::get_db_block]
set chains  $::env(CHECK_SCAN_CHAINS)
set balance $::env(CHECK_SCAN_BALANCE)
set syncs   $::env(CHECK_SCAN_SYNC)
set clocks  $::env(CHECK_SCAN_CLOCKS)

# Scan inputs on a net, through buffers: flop SI, latch D, block scan_in and
# scan_out ports.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[scan_loads $output]
      }
    } elseif {([string match SDFH* $master] && $pin eq "SI") ||
              ([string match DLL* $master] && $pin eq "D") ||
              ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
      lappend loads [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list port $bterm]
    }
  }
  return $loads
}

# Source of a pin through buffers: a port name, or the driving cell.
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {}} {
      return "no driver"
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} {
      return "[$driver getName] ($master)"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "nothing"
}

# Clock port of a flop or latch, through buffers and gates.
proc scan_clock {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

proc synchronizer {name} {
  foreach pattern $::syncs {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ==============================================================================
# Report
# ==============================================================================

# Names stand there as in the netlist, without the database's escapes.
set reported {}
set report [open $::env(CHECK_SCAN_REPORT)]
foreach line [split [read $report] \n] {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "element"} {
    dict lappend reported [lindex $fields 1] [lrange $fields 3 end]
  }
}
close $report

# ==============================================================================
# Chains
# ==============================================================================

set ports 0
while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} {
  incr ports
}
if {$ports != $chains} {
  fail "$ports scan_in ports, not $chains"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set seen {}
set lengths {}
for {set chain 0} {$chain < $ports} {incr chain} {
  set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set traced {}
  set length 0
  set end    {}
  set last_clock {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain: net [$net getName] feeds [llength $loads] scan inputs after [llength $traced] elements"
      break
    }
    lassign [lindex $loads 0] kind load
    if {$kind eq "port"} {
      set end [$load getName]
      break
    }
    set inst   [$load getInst]
    set name   [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[dict exists $seen $name]} {
      fail "chain $chain: $name is already on chain [dict get $seen $name]"
      break
    }
    if {[string match SDFH* $master]} {
      set clock [scan_clock [$inst findITerm CLK]]
      if {$clock ni $clocks} {
        fail "chain $chain: $name is clocked from '$clock', not from $clocks"
      }
      if {$last_clock ne {} && $clock ne $last_clock} {
        fail "chain $chain: $name ($clock) follows $last_clock with no lockup latch"
      }
      lappend traced [list flop $name $clock]
      dict set seen $name $chain
      incr length
      set last_clock $clock
      set net [[$inst findITerm QN] getNet]
    } elseif {[string match DLL* $master]} {
      set clock [scan_clock [$inst findITerm CLK]]
      if {$clock ne $last_clock} {
        fail "chain $chain: lockup $name is clocked by $clock, not by the launching $last_clock"
      }
      lappend traced [list lockup $name $clock]
      set last_clock {}
      set net [[$inst findITerm Q] getNet]
    } else {
      set pin [[$load getMTerm] getName]
      regexp {\[([0-9]+)\]} $pin -> index
      set clock {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [scan_clock $iterm] in $clocks} {
          set clock [scan_clock $iterm]
        }
      }
      if {$last_clock ne {} && $clock ne $last_clock} {
        fail "chain $chain: block $name ($clock) follows $last_clock with no lockup latch"
      }
      set entry [lsearch -inline -index 1 [lsearch -all -inline -index 0 [dict get $reported $chain] block] $name]
      set block_length [expr {$entry eq {} ? 0 : [lindex $entry 4]}]
      lappend traced [list block $name $clock $index $block_length]
      incr length $block_length
      set last_clock $clock
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
    }
    if {$net eq "NULL"} {
      fail "chain $chain: $name drives nothing"
      break
    }
    if {[llength $traced] > $scan_flops + $chains} {
      fail "chain $chain loops"
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain ends at '$end', not at scan_out\[$chain\]"
  }
  lappend lengths $length

  # ends of the chain
  set flops [lsearch -all -inline -index 0 $traced flop]
  foreach {side element} [list first [lindex $flops 0] last [lindex $flops end]] {
    if {$element ne {} && [synchronizer [lindex $element 1]]} {
      fail "chain $chain: $side flop [lindex $element 1] is a synchronizer stage"
    }
  }

  # the stitch's report, element by element
  if {![dict exists $reported $chain] || [dict get $reported $chain] ne $traced} {
    set listed [expr {[dict exists $reported $chain] ? [dict get $reported $chain] : {}}]
    for {set i 0} {$i < max([llength $listed], [llength $traced])} {incr i} {
      if {[lindex $listed $i] ne [lindex $traced $i]} {
        fail "chain $chain differs from the report at element $i: '[lindex $listed $i]' against '[lindex $traced $i]'"
        break
      }
    }
  }
  puts [format "chain %2d: %5d flops, %d elements" $chain $length [llength $traced]]
}

set min [tcl::mathfunc::min {*}$lengths]
set max [tcl::mathfunc::max {*}$lengths]
if {$max - $min > max(1, $balance * $max)} {
  fail "chain lengths range from $min to $max"
}
if {[dict size $seen] != $scan_flops} {
  fail "[expr {$scan_flops - [dict size $seen]}] of $scan_flops scan flops are on no chain"
}
foreach name [dict keys $seen] {
  if {[synchronizer $name]} {
    fail "synchronizer flop $name is on chain [dict get $seen $name]"
  }
}

# ==============================================================================
# Test controls
# ==============================================================================

# scan_en reaches every scan flop, and every clock gate on a scanned clock,
# through buffers only.
set wrong 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] ||
      ([string match ICG* $master] && [scan_clock [$inst findITerm CLK]] in $clocks)} {
    set source [scan_source [$inst findITerm SE]]
    if {$source ne "scan_en"} {
      incr wrong
      if {$wrong <= 5} {
        fail "SE of [$inst getName] comes from $source, not from scan_en"
      }
    }
  }
}
if {$wrong > 5} {
  fail "$wrong SE pins in all do not come from scan_en"
}

# Neither control is captured by a register.
foreach control {scan_en test_mode} {
  set frontier [list [[$block findBTerm $control] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[regexp {^(SDF|DFF|DLL|DHL|ASYNC)} $master] &&
                  [[$iterm getMTerm] getName] in {D SI}} {
          fail "$control is captured by [$inst getName]"
        }
      }
    }
    set frontier [lsearch -all -inline -not $next NULL]
  }
}

# ==============================================================================
# Verdict
# ==============================================================================

puts "scan: $scan_flops flops on $chains chains of $min to $max"
if {$failures} {
  puts "check_scan: $failures failures"
  exit 1
}
puts "check_scan: passed"
