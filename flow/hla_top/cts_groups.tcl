# ------------------------------------------------------------------------------
# cts_groups.tcl: clock-gate branches brought to one latency
# ------------------------------------------------------------------------------

# The tree builder balances the registers behind each clock gate among
# themselves, but not the gates against each other, and the top's branches
# came out 336 to 537 ps apart at FF (T12). Each branch that is early
# against the registers' late percentile (TOP_BRANCH_PERCENTILE) gets delay
# cells ahead of its gate, or, for ungated registers, ahead of their pins on
# the leaf net. Latency is the mean of the slow and the fast corner; the
# delay cells are faster at FF than the wire-heavy branches they match, so
# the branches stayed apart at FF (T14), and the west strip, reached over
# two slices, came out 100 ps early at SS and level at FF before any
# padding. Each branch therefore gets the count of cells that brings it
# nearest to the percentile at both corners at once: the larger of its two
# errors, slow and fast, is made least, with a cell's delay at each corner
# (TOP_BRANCH_STEP_SLOW, TOP_BRANCH_STEP_FAST) taken from the library.
# Sourced by cts_post.tcl before the SDC is read again; uses centre_of and
# beside_pin from there.

source /opt/signoff/sdc.tcl

# {key {{pin ps inst mterm slow fast} ...}}: for each branch ("gate NAME"
# or "leaf NET"), its registers' and SRAMs' clock pins, their latency in
# ps (mean of the corners), their database names and their latency at
# each corner. The slices are left out; their feeds are set later.
proc clock_branches {clock} {
  set block [ord::get_db_block]
  set all   [::clock_arrival::latencies [lsearch -all -inline -not [::clock_arrival::macros] fake*]]
  if {![dict exists $all $clock]} {
    error "cts_groups: no register latencies for $clock"
  }
  set branches {}
  dict for {pin corners} [dict get $all $clock] {
    set times [dict values $corners]
    set ps    [expr {1e12 * [tcl::mathop::+ {*}$times] / [llength $times]}]
    set name  [sta::get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "cts_groups: register pin $name not found in the database"
    }
    set inst  [$iterm getInst]
    set net   [$iterm getNet]
    set key   ""
    set leaf  $net
    for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set dinst [$driver getInst]
      set dmaster [[$dinst getMaster] getName]
      if {[string match ICG* $dmaster]} {
        set key [list gate [$dinst getName]]
        break
      }
      if {![regexp {^(BUF|INV|HB)} $dmaster]} {
        break
      }
      set net [[$dinst findITerm A] getNet]
    }
    if {$key eq ""} {
      set key [list leaf [$leaf getName]]
    }
    foreach corner {slow fast} {
      if {![dict exists $corners $corner]} {
        error "cts_groups: no $corner latency at $name"
      }
    }
    dict lappend branches $key [list $name $ps [$inst getName] [[$iterm getMTerm] getName] \
      [expr {1e12 * [dict get $corners slow]}] [expr {1e12 * [dict get $corners fast]}]]
  }
  return $branches
}

# The latency at the given percentile of all registers, in ps: the mean of
# the corners (index 1), slow (4) or fast (5).
proc branch_percentile {branches fraction {index 1}} {
  set times {}
  dict for {key members} $branches {
    foreach member $members {
      lappend times [lindex $member $index]
    }
  }
  set times [lsort -real $times]
  return [lindex $times [expr {min([llength $times] - 1, int($fraction * [llength $times]))}]]
}

proc branch_mean {members {index 1}} {
  set total 0.0
  foreach member $members {
    set total [expr {$total + [lindex $member $index]}]
  }
  return [expr {$total / [llength $members]}]
}

# The count of delay cells, at most 24, whose larger error against the two
# corners' targets is least.
proc branch_cells {slow fast target_slow target_fast step_slow step_fast} {
  set best 0
  set best_error [expr {max(abs($target_slow - $slow), abs($target_fast - $fast))}]
  for {set count 1} {$count <= 24} {incr count} {
    set error [expr {max(abs($target_slow - $slow - $count * $step_slow), \
                         abs($target_fast - $fast - $count * $step_fast))}]
    if {$error < $best_error} {
      set best $count
      set best_error $error
    }
  }
  return $best
}

# Puts count delay cells on a branch: behind the gate, between its output
# and its tree, or between the leaf net and the registers' clock pins.
# Behind the gate they toggle only while the gate is open. Ahead of it, on
# T20's tree, 912 of them drew 2.8 mW in every run, idle included.
#
# A gate whose enable comes from a data port (TOP_BRANCH_AHEAD_PORTS) gets
# its cells ahead of it instead: the port's delay counts from the
# registers' mean, and on T24's tree exp_tready reached the export output
# stage's gate 84.6 ps late, with the gate 328 ps ahead of its registers.
proc port_enabled {gate} {
  foreach pin [get_fanin -to [get_pins "[$gate getName]/ENA"] -startpoints_only -flat] {
    set name [get_full_name $pin]
    foreach pattern $::env(TOP_BRANCH_AHEAD_PORTS) {
      if {[string match $pattern $name] && [llength [get_ports -quiet $name]]} {
        return 1
      }
    }
  }
  return 0
}

proc delay_branch {key members count cell} {
  set block [ord::get_db_block]
  lassign $key kind name
  if {$kind eq "gate" && [port_enabled [$block findInst $name]]} {
    set gate  [$block findInst $name]
    set clock [$gate findITerm CLK]
    set place [beside_pin $clock]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -net [[$clock getNet] getName] -load_pins [get_pins "$name/CLK"] \
        -buffer_cell $cell -location $place -buffer_name branch_delay -net_name branch_delay_net
    }
    puts "Branch of $name: $count delay cells ahead of the gate, whose enable comes from a port"
    return $count
  }
  if {$kind eq "gate"} {
    set gate   [$block findInst $name]
    set output [$gate findITerm GCLK]
    set place  [beside_pin $output]
    for {set i 0} {$i < $count} {incr i} {
      set net   [$output getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
      insert_buffer -net [$net getName] -load_pins $loads \
        -buffer_cell $cell -location $place -buffer_name branch_delay -net_name branch_delay_net
    }
    return $count
  } else {
    set pins  [lmap member $members {get_pins [lindex $member 0]}]
    set net   [$block findNet $name]
    if {[$net getFirstOutput] eq "NULL"} {
      puts "cts_groups: leaf net $name has no driver cell and is left as built"
      return 0
    }
    lassign [centre_of [[$net getFirstOutput] getInst]] x y
    set units [$block getDbUnitsPerMicron]
    set place [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    insert_buffer -net $name -load_pins $pins -buffer_cell $cell -location $place \
      -buffer_name branch_delay -net_name branch_delay_net
    lassign [lindex $members 0] - - reg_name reg_pin
    set net   [[[$block findInst $reg_name] findITerm $reg_pin] getNet]
    set input [[[$net getFirstOutput] getInst] findITerm A]
    for {set i 1} {$i < $count} {incr i} {
      insert_buffer -net [[$input getNet] getName] \
        -load_pins [get_pins "[[$input getInst] getName]/A"] \
        -buffer_cell $cell -location $place -buffer_name branch_delay -net_name branch_delay_net
      set input [[[[$input getNet] getFirstOutput] getInst] findITerm A]
    }
  }
  return $count
}

# Each pass measures again and pads what is still early. The targets are
# taken once, before the first pass: taken again at each pass they rose
# with the padding's overshoot, by 30 ps at SS and 48 ps at FF in three
# passes, and the whole tree with them.
proc balance_branches {clock cell fraction step_slow step_fast passes} {
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    set branches    [clock_branches $clock]
    if {$pass == 1} {
      set target_slow [branch_percentile $branches $fraction 4]
      set target_fast [branch_percentile $branches $fraction 5]
    }
    set added 0
    set spread_slow {}
    set spread_fast {}
    dict for {key members} $branches {
      set slow [branch_mean $members 4]
      set fast [branch_mean $members 5]
      lappend spread_slow $slow
      lappend spread_fast $fast
      set count [branch_cells $slow $fast $target_slow $target_fast $step_slow $step_fast]
      if {$count > 0} {
        incr added [delay_branch $key $members $count $cell]
      }
    }
    set spread_slow [lsort -real $spread_slow]
    set spread_fast [lsort -real $spread_fast]
    puts [format "Branches of %s, pass %d: %d branches, slow %.1f to %.1f ps (target %.1f), fast %.1f to %.1f ps (target %.1f), %d delay cells" \
      $clock $pass [llength $spread_slow] [lindex $spread_slow 0] [lindex $spread_slow end] $target_slow \
      [lindex $spread_fast 0] [lindex $spread_fast end] $target_fast $added]
    incr total $added
    if {$added == 0} {
      break
    }
  }
  estimate_parasitics -placement
  set branches [clock_branches $clock]
  foreach {corner index} {slow 4 fast 5} {
    set spread [lsort -real [lmap {key members} $branches {branch_mean $members $index}]]
    puts [format "Branches of %s after balance, %s: %.1f to %.1f ps; registers: 5%% at %.1f, 50%% at %.1f, 95%% at %.1f ps" \
      $clock $corner [lindex $spread 0] [lindex $spread end] \
      [branch_percentile $branches 0.05 $index] [branch_percentile $branches 0.5 $index] \
      [branch_percentile $branches 0.95 $index]]
  }
  puts "Delay cells on the branches of $clock: $total"
  return $total
}
