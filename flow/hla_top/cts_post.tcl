# ------------------------------------------------------------------------------
# cts_post.tcl: macro clocks, slice taps and repair
# ------------------------------------------------------------------------------

# The steps of flow/common/cts_post.tcl, with the macro clock pins that
# cts_pre.tcl took off the tree connected again between the tree buffers'
# move and the timing repair.
#
# The SDC is read again only after the scan stitch, before the repair: its port
# delays take the register nearest the registers' mean as reference pin
# (signoff's at_mean_arrival), and OpenSTA can't replace a delay with a
# reference pin, so it is read once the branches, SRAMs and slices have their
# final latency. Until then the flow's SDC, with plain clock references,
# stands.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
# Placement read the slices' clock pins with an early ideal latency
# (constraints/hla_top.sdc); the built tree supplies it from here on.
unset_clock_latency [get_pins u_slice*/core_clk]
source flow/common/cts_relocate.tcl

# The relocation moves each gated tree's first buffer to the median of its
# loads, away from its clock gate, and the gate (ICGx1) then drives the
# wire between them: on T16's global route 73 of 169 gates had over 60 ps
# of slew at their output at SS (494.9 ps at _63479_, 69 um from its
# buffer), and that branch came 280 ps late. A gate whose output drives
# one tree buffer gets that buffer back beside it, so that the buffer
# drives the wire. The legalizer places it at the end of the step.
proc gate_buffers_back {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {![tree_buffer $buffer]} {
      continue
    }
    set gate [$inst getBBox]
    $buffer setLocation [$gate xMax] [$gate yMin]
    $buffer setPlacementStatus PLACED
    incr moved
  }
  puts "Clock gates with their tree's first buffer moved back beside them: $moved"
}
gate_buffers_back
estimate_parasitics -placement

source $::env(TOP_FLOW_DIR)/clock_report.tcl
source flow/common/cts_balance.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc root_net {clock} {
  set block [ord::get_db_block]
  set port  [$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
  set first [lindex [[$port getNet] getITerms] 0]
  return [[[$first getInst] findITerm Y] getNet]
}

proc driver_inst {net} {
  return [[$net getFirstOutput] getInst]
}

proc beside_pin {iterm} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set box   [[$iterm getInst] getBBox]
  lassign [centre_of $iterm] x y
  if {$x - [$box xMin] > [$box xMax] - $x} {
    set x [expr {[$box xMax] + $units}]
  } else {
    set x [expr {[$box xMin] - 2 * $units}]
  }
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# insert_buffer numbers the names it is given, so a buffer and a net given
# one name can come out with the same one, which a Verilog netlist cannot
# hold (T15's final netlist: branch_delay24841 drove its own name's net,
# and Yosys stopped reading it in sign-off). Nets get a suffix of their own.
proc buffer_before {iterm cell location name} {
  set net [$iterm getNet]
  insert_buffer -net [$net getName] -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
    -buffer_cell $cell -location $location -buffer_name $name -net_name ${name}_net
  return [driver_inst [$iterm getNet]]
}

proc centre_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ==============================================================================
# SRAM clocks behind their gates
# ==============================================================================

# Each SRAM's clock comes from a gate of its own, and an ICGx1 drives a
# register file's two clock pins (50 fF) at 531 ps of slew at SS (review
# R-4). A buffer beside the pins takes that load from the gate, ahead of
# the branch balance, which pads the SRAMs' branches behind their gates
# with the registers' (T23: the key store's SRAMs 130 to 218 ps early).
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![regexp {^(fakeram|fakeregfile)} [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    continue
  }
  set net [[lindex $loads 0] getNet]
  if {![string match ICG* [[[driver_inst $net] getMaster] getName]]} {
    continue
  }
  set pins [lmap iterm $loads {get_pins "[$inst getName]/[[$iterm getMTerm] getName]"}]
  insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $::env(TOP_SLICE_FEED_CELL) \
    -location [beside_pin [lindex $loads 0]] -buffer_name sram_clock -net_name sram_clock_net
  incr sram_buffers
}
estimate_parasitics -placement
puts "SRAM clocks: $sram_buffers buffers beside their pins, behind their gates"

# ==============================================================================
# Clock-gate branches
# ==============================================================================

source $::env(TOP_FLOW_DIR)/cts_groups.tcl
balance_branches core_clk $::env(TOP_CLOCK_DELAY_CELL) \
  $::env(TOP_BRANCH_PERCENTILE) $::env(TOP_BRANCH_STEP_SLOW) $::env(TOP_BRANCH_STEP_FAST) \
  $::env(TOP_BRANCH_PASSES)

# ==============================================================================
# SRAMs on the register tree
# ==============================================================================

# An SRAM clock pin takes 25 fF, as much as 25 flops, and hung on a leaf net
# it was clocked up to 166 ps after the registers' mean. Each SRAM gets a
# buffer beside its pins, driven from the ungated tree net that brings it
# nearest to the mean at slow. The buffer and its pins' wire are counted as
# 55 ps, and each um of wire to that net as 0.3 ps. At 25 ps the SRAMs came
# out 17 to 52 ps late.
proc ungated_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      lappend found $net
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
          set output [[$iterm getInst] findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set srams {}
set slices {}
foreach item $::top_detached {
  lassign $item clock inst mterm
  if {[[$inst getMaster] getName] eq "hla_slice"} {
    lappend slices $item
  } else {
    dict lappend srams [list $clock $inst] $mterm
  }
}

set sram_cell $::env(TOP_SLICE_FEED_CELL)
set sram_delay 55.0
set means {}
dict for {key mterms} $srams {
  lassign $key clock inst
  if {![dict exists $means $clock]} {
    dict set means $clock [mean_clock_arrival $clock slow]
  }
  set mean  [dict get $means $clock]
  set first [$inst findITerm [lindex $mterms 0]]
  lassign [centre_of $first] x y
  set best ""
  foreach net [ungated_nets [root_net $clock]] {
    set driver [$net getFirstOutput]
    lassign [centre_of [$driver getInst]] dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($units)}]
    set pin     "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set score   [expr {abs([pin_latency $pin $clock slow] + $sram_delay - $mean) + 0.3 * $distance}]
    if {$best eq "" || $score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  foreach mterm $mterms {
    [$inst findITerm $mterm] connect $best
  }
  estimate_parasitics -placement
  set pins [lmap mterm $mterms {get_pins "[$inst getName]/$mterm"}]
  insert_buffer -net [$best getName] -load_pins $pins -buffer_cell $sram_cell \
    -location [beside_pin $first] -buffer_name sram_clock -net_name sram_clock_net
  puts [format "SRAM clock %s on %s, %.1f ps from the mean as estimated" [$inst getName] [$best getName] $best_score]
}
estimate_parasitics -placement

# ==============================================================================
# Slice taps
# ==============================================================================

# A slice's port registers are clocked its own insertion delay after its
# clock pin (TOP_SLICE_INSERTION_*, from its timing views), so each slice
# pin is fed from the root, ahead of the register tree. A buffer stands in
# the channel beside each slice's pin, and a slice beyond another one is
# fed through the buffer beside that slice's pin as a repeater.
set feed_cell  $::env(TOP_SLICE_FEED_CELL)
set delay_cell $::env(TOP_CLOCK_DELAY_CELL)

set clock   [lindex $slices 0 0]
set root    [root_net $clock]
lassign [centre_of [driver_inst $root]] root_x root_y
set tree_loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_loads $iterm
  }
}

# The balance's cuts and these connections edit the database outside the
# resizer, so parasitics are estimated again before insert_buffer, which
# otherwise stops with EST-0104.
set places {}
foreach item $slices {
  set iterm [[lindex $item 1] findITerm [lindex $item 2]]
  $iterm connect $root
  dict set places [[lindex $item 1] getName] [beside_pin $iterm]
}
estimate_parasitics -placement

set feeds {}
foreach item $slices {
  lassign $item clock inst mterm
  set name   [$inst getName]
  set iterm  [$inst findITerm $mterm]
  set buffer [buffer_before $iterm $feed_cell [dict get $places $name] ${name}_clock]
  dict set feeds $name [list $iterm $buffer]

  # repeaters beside the pins of slices on the way, nearest first
  set x [lindex [dict get $places $name] 0]
  set way {}
  dict for {other place} $places {
    set other_x [lindex $place 0]
    if {$other ne $name && ($other_x - double($root_x) / $units) * ($x - $other_x) > 0} {
      lappend way [list [expr {abs($x - $other_x)}] $place]
    }
  }
  set load [$buffer findITerm A]
  set count 0
  foreach entry [lsort -real -index 0 $way] {
    set load [[buffer_before $load $feed_cell [lindex $entry 1] ${name}_clock_repeater[incr count]] findITerm A]
  }
}
estimate_parasitics -placement

# Skew of each slice's port registers, the mean of the slow and the fast
# corner's, so that the feed's wire, which scales less than the cells
# between the corners, is split between them.
proc slice_skews {feeds clock {means {}}} {
  set skews {}
  foreach corner {slow fast} {
    if {![dict exists $means $corner]} {
      dict set means $corner [mean_clock_arrival $clock $corner]
    }
    dict for {name feed} $feeds {
      set iterm [lindex $feed 0]
      set pin   "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set skew  [expr {[pin_latency $pin $clock $corner] + $::env(TOP_SLICE_INSERTION_[string toupper $corner]) \
                       - [dict get $means $corner]}]
      dict set skews $name [expr {([dict exists $skews $name] ? [dict get $skews $name] : 0.0) + $skew / 2}]
    }
  }
  return $skews
}

# The register tree is delayed at its root until the latest slice's port
# registers are no later than the top's registers' mean, and each earlier
# slice then gets delay buffers before its own feed buffer, each while its
# skew is over half a buffer's delay, which is measured as they go in.
set step 15.0
set delays 0
set latest [tcl::mathfunc::max {*}[dict values [slice_skews $feeds $clock]]]
while {$latest > $step / 2 && $delays < 60} {
  lassign [centre_of [driver_inst $root]] x y
  set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  set pins [lmap iterm $tree_loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  insert_buffer -net [$root getName] -load_pins $pins -buffer_cell $delay_cell -location $location \
    -buffer_name ${clock}_register_delay -net_name ${clock}_register_delay_net
  set tree_loads [list [[driver_inst [[lindex $tree_loads 0] getNet]] findITerm A]]
  incr delays
  estimate_parasitics -placement
  set after [tcl::mathfunc::max {*}[dict values [slice_skews $feeds $clock]]]
  set step [expr {max(5.0, $latest - $after)}]
  set latest $after
}
puts [format "Register tree of %s delayed by %d buffers, %.1f ps each" $clock $delays $step]

set means [dict create slow [mean_clock_arrival $clock slow] fast [mean_clock_arrival $clock fast]]
# Delay buffers go in before the slice's feed buffer in rounds of half the
# count that the last measured delay a buffer implies, so that timing is
# brought up to date a few times a slice rather than once a buffer, and a
# delay a buffer judged from a short first round cannot overshoot. A round
# is one buffer once less than four buffers' delay is left.
proc pad_slice {feeds clock means name count delay_cell place} {
  set buffer [lindex [dict get $feeds $name] 1]
  for {set i 0} {$i < $count} {incr i} {
    buffer_before [$buffer findITerm A] $delay_cell $place ${name}_clock_delay
    set buffer [driver_inst [[$buffer findITerm A] getNet]]
  }
  estimate_parasitics -placement
  dict set feeds $name [list [lindex [dict get $feeds $name] 0] $buffer]
  return $feeds
}

dict for {name feed} $feeds {
  set place  [dict get $places $name]
  set pads   0
  set rounds 0
  set per    $step
  set skew   [dict get [slice_skews $feeds $clock $means] $name]
  while {$skew < -$per / 2 && $pads < 40} {
    set count [expr {max(1, min(40 - $pads, int(-$skew / $per / 2)))}]
    set feeds [pad_slice $feeds $clock $means $name $count $delay_cell $place]
    incr pads $count
    incr rounds
    set after [dict get [slice_skews $feeds $clock $means] $name]
    set per   [expr {max(5.0, ($after - $skew) / $count)}]
    set skew  $after
  }
  puts [format "Slice %s: %d delay buffers in %d rounds, %.1f ps each, skew %.1f ps between the corners" \
    $name $pads $rounds $per $skew]
}
detailed_placement
estimate_parasitics -placement

# ==============================================================================
# Related clocks
# ==============================================================================

# reg_clk is timed with core_clk, whose registers sit about 400 ps deeper in
# their tree, and the first repair after the tree met -399 ps on the CSR
# read data. The root of each related tree is delayed until its registers'
# mean, taken between the corners, meets core_clk's. The step of one buffer
# is measured, the rest go in at once, and the count is then corrected.
proc mean_gap {clock reference} {
  set gap 0.0
  foreach corner {slow fast} {
    set gap [expr {$gap + ([mean_clock_arrival $reference $corner] - [mean_clock_arrival $clock $corner]) / 2}]
  }
  return $gap
}

proc delay_root {clock count cell} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set root  [root_net $clock]
  for {set i 0} {$i < $count} {incr i} {
    set pins {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    lassign [centre_of [driver_inst $root]] x y
    insert_buffer -net [$root getName] -load_pins $pins -buffer_cell $cell \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name ${clock}_root_delay -net_name ${clock}_root_delay_net
  }
  estimate_parasitics -placement
}

foreach related $::env(TOP_RELATED_CLOCKS) {
  set gap [mean_gap $related $clock]
  set count 0
  if {$gap > $step / 2} {
    delay_root $related 1 $delay_cell
    set after [mean_gap $related $clock]
    set related_step [expr {max(5.0, $gap - $after)}]
    set gap $after
    set count [expr {1 + max(0, round($gap / $related_step))}]
    delay_root $related [expr {$count - 1}] $delay_cell
    set gap [mean_gap $related $clock]
    while {$gap > $related_step / 2 && $count < 80} {
      delay_root $related 1 $delay_cell
      incr count
      set gap [mean_gap $related $clock]
    }
  }
  puts [format "Clock %s delayed at its root by %d buffers, %.1f ps from %s between the corners" \
    $related $count $gap $clock]
}

# ==============================================================================
# Scan and repair
# ==============================================================================

set ::env(SCAN_ARRIVAL_BAND) 20
set ::env(SCAN_LEAF_ORDER) 1
source flow/common/scan_stitch.tcl
unset ::env(SCAN_ARRIVAL_BAND) ::env(SCAN_LEAF_ORDER)
estimate_parasitics -placement

# The SDC's port delays refer to a register's clock pin, which may be a
# lockup latch that the stitch replaces: read before it, the revised top's
# repair crashed in OpenSTA's input-delay seeding (signal 11, T22).
read_sdc $::env(FLOW_SDC_FILE)

# Slew and capacitance first. The clock-gate copies (cts_clone.tcl) share
# their originals' enable and test-enable nets, which then run across the
# slices unbuffered: T15's sign-off read 1.331 ns of slew at a copy's test
# enable (_63543__region0/SE) and 1,459 pins over the limit, since nothing
# after the tree repaired the nets' slew.
repair_design_helper

# Setup first, then hold. A hold repair that runs out of buffers (RSZ-0060,
# T14) keeps those it put in and the stage goes on, so that the misses left
# reach the route and sign-off as figures rather than stopping the flow.
repair_timing_helper -setup
# The platform's delay cells (HB*xp67) are barred with every other *xp*
# cell. Hold repair alone may use them, since each adds more delay for its
# area than the BUFx2 that T12 and T14 used, over 10,000 of them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {[catch {repair_timing_helper -hold} message]} {
  puts "Hold repair stopped early: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source flow/common/supplies.tcl

write_clock_report $::env(REPORTS_DIR)/4_clock_skew.txt
