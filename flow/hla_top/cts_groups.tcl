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
# the branches stay apart at FF (T14). Sourced by cts_post.tcl before the
# SDC is read again; uses centre_of and beside_pin from there.

source /opt/signoff/sdc.tcl

# {key {{pin ps inst mterm} ...}}: for each branch ("gate NAME" or "leaf
# NET"), its registers' clock pins, their latency in ps and their database
# names.
proc clock_branches {clock} {
  set block [ord::get_db_block]
  set all   [::clock_arrival::latencies [::clock_arrival::macros]]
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
        set key "gate [$dinst getName]"
        break
      }
      if {![regexp {^(BUF|INV|HB)} $dmaster]} {
        break
      }
      set net [[$dinst findITerm A] getNet]
    }
    if {$key eq ""} {
      set key "leaf [$leaf getName]"
    }
    dict lappend branches $key [list $name $ps [$inst getName] [[$iterm getMTerm] getName]]
  }
  return $branches
}

# The latency at the given percentile of all registers, in ps.
proc branch_percentile {branches fraction} {
  set times {}
  dict for {key members} $branches {
    foreach member $members {
      lappend times [lindex $member 1]
    }
  }
  set times [lsort -real $times]
  return [lindex $times [expr {min([llength $times] - 1, int($fraction * [llength $times]))}]]
}

proc branch_mean {members} {
  set total 0.0
  foreach member $members {
    set total [expr {$total + [lindex $member 1]}]
  }
  return [expr {$total / [llength $members]}]
}

# Puts count delay cells ahead of a branch: ahead of the gate's clock pin,
# or between the leaf net and the registers' clock pins.
proc delay_branch {key members count cell} {
  set block [ord::get_db_block]
  lassign $key kind name
  if {$kind eq "gate"} {
    set gate  [$block findInst $name]
    set iterm [$gate findITerm CLK]
    set place [beside_pin $iterm]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -net [[$iterm getNet] getName] -load_pins [get_pins "$name/CLK"] \
        -buffer_cell $cell -location $place -buffer_name branch_delay -net_name branch_delay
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
      -buffer_name branch_delay -net_name branch_delay
    lassign [lindex $members 0] - - reg_name reg_pin
    set net   [[[$block findInst $reg_name] findITerm $reg_pin] getNet]
    set input [[[$net getFirstOutput] getInst] findITerm A]
    for {set i 1} {$i < $count} {incr i} {
      insert_buffer -net [[$input getNet] getName] \
        -load_pins [get_pins "[[$input getInst] getName]/A"] \
        -buffer_cell $cell -location $place -buffer_name branch_delay -net_name branch_delay
      set input [[[[$input getNet] getFirstOutput] getInst] findITerm A]
    }
  }
  return $count
}

# Each pass measures again and pads what is still early, against a target
# taken again.
proc balance_branches {clock cell fraction step passes} {
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    set branches [clock_branches $clock]
    set target   [branch_percentile $branches $fraction]
    set added 0
    set spread {}
    dict for {key members} $branches {
      set mean  [branch_mean $members]
      lappend spread $mean
      set count [expr {min(24, int(round(($target - $mean) / $step)))}]
      if {$count > 0} {
        incr added [delay_branch $key $members $count $cell]
      }
    }
    set spread [lsort -real $spread]
    puts [format "Branches of %s, pass %d: %d branches from %.1f to %.1f ps, target %.1f ps, %d delay cells" \
      $clock $pass [llength $spread] [lindex $spread 0] [lindex $spread end] $target $added]
    incr total $added
  }
  estimate_parasitics -placement
  set branches [clock_branches $clock]
  set spread [lsort -real [lmap {key members} $branches {branch_mean $members}]]
  puts [format "Branches of %s after balance: %.1f to %.1f ps, %d delay cells" \
    $clock [lindex $spread 0] [lindex $spread end] $total]
  puts [format "Registers of %s after balance: 5%% at %.1f, 50%% at %.1f, 95%% at %.1f ps" $clock \
    [branch_percentile $branches 0.05] [branch_percentile $branches 0.5] [branch_percentile $branches 0.95]]
  return $total
}
