# ------------------------------------------------------------------------------
# scan_stitch.tcl: scan chains by location
# ------------------------------------------------------------------------------

# Run as POST_GLOBAL_PLACE_SKIP_IO_TCL, once the flops have a first location
# and before the pins are placed. Every SDFH flop joins exactly one chain. A
# chain holds a group of nearby flops, ordered by clock as in SCAN_CLOCKS and
# in a serpentine within each clock, then the chains of hardened blocks.
set block [ord::get_db_block]
set db    [ord::get_db]

set clocks $::env(SCAN_CLOCKS)
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0 || [$block findBTerm "scan_out\[[expr {$chains - 1}]\]"] eq "NULL"} {
  error "scan_stitch: scan_in and scan_out ports do not pair up"
}

# Clock port behind a pin, through buffers and gates, as in scan_swap.tcl.
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# Groups of equal size, cut across the longer side of their bounding box.
proc scan_split {points count} {
  if {$count == 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $points]
  set low_count [expr {$count / 2}]
  set cut [expr {([llength $points] * $low_count + $count / 2) / $count}]
  return [concat \
    [scan_split [lrange $sorted 0 [expr {$cut - 1}]] $low_count] \
    [scan_split [lrange $sorted $cut end] [expr {$count - $low_count}]]]
}

# Serpentine over bands along the longer side. The band width balances the
# turns against the zigzag inside a band.
proc scan_serpentine {points} {
  if {[llength $points] < 3} {
    return $points
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set dx [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set dy [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  lassign [expr {$dx >= $dy ? {1 2} : {2 1}}] along across
  set origin [tcl::mathfunc::min {*}[expr {$along == 1 ? $ys : $xs}]]
  set band [expr {max(1, int(sqrt(3.0 * $dx * $dy / [llength $points])))}]
  set bands {}
  foreach point $points {
    dict lappend bands [expr {([lindex $point $across] - $origin) / $band}] $point
  }
  set ordered {}
  set forward 1
  foreach index [lsort -integer [dict keys $bands]] {
    set direction [expr {$forward ? "-increasing" : "-decreasing"}]
    lappend ordered {*}[lsort -integer $direction -index $along [dict get $bands $index]]
    set forward [expr {!$forward}]
  }
  return $ordered
}

# Takes a pin off its net. A tie cell or buffer left driving nothing goes
# with its net, back along the path, but a port's own buffer stays.
proc scan_release {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isInputSignal]} {
        return
      }
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    set master [expr {$driver eq {} ? {} : [[$driver getMaster] getName]}]
    if {![regexp {^(BUF|HB|TIE)} $master]} {
      return
    }
    set input [expr {[string match TIE* $master] ? "NULL" : [[$driver findITerm A] getNet]}]
    if {$input ne "NULL" && [llength [$input getBTerms]]} {
      return
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ==============================================================================
# Flops and blocks
# ==============================================================================

set points {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_clock_port [$inst findITerm CLK]]
  if {$clock ni $clocks} {
    error "scan_stitch: scan flop [$inst getName] is clocked from '$clock', not from $clocks"
  }
  lappend points [list $inst {*}[scan_center $inst] $clock]
}

# A hardened block brings its own chains, with the lengths that its own
# stitch reported.
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master findMTerm "scan_in\[0\]"] ne "NULL"} {
    set block_clock {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [scan_clock_port $iterm] in $clocks} {
        set block_clock [scan_clock_port $iterm]
        dict set block_clock_nets [$inst getName] [$iterm getNet]
      }
    }
    lappend blocks [list $inst {*}[scan_center $inst] $block_clock]
  }
}
set block_lengths {}
if {[llength $blocks]} {
  set report [open $::env(SCAN_BLOCK_REPORT)]
  foreach line [split [read $report] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "chain"} {
      dict set block_lengths [lindex $fields 1] [dict get [lrange $fields 2 end] length]
    }
  }
  close $report
  set block_chains [dict size $block_lengths]
  set shares [expr {$chains / $block_chains}]
  if {$chains % $block_chains || [llength $blocks] % $shares} {
    error "scan_stitch: [llength $blocks] blocks of $block_chains chains do not share $chains chains evenly"
  }
  set blocks [lsort -integer -index 1 $blocks]
  set per_share [expr {[llength $blocks] / $shares}]
}

# ==============================================================================
# Chain order
# ==============================================================================

# Once the tree is built, a chain runs from late clock arrivals to early
# ones, in bands of SCAN_ARRIVAL_BAND ps, so that no shift path needs hold
# buffers across the skew of the tree. Before it, a group is one band.
proc scan_arrival_bands {members} {
  if {![info exists ::env(SCAN_ARRIVAL_BAND)]} {
    return [list $members]
  }
  set bands {}
  foreach point $members {
    set pin     [get_pins "[[lindex $point 0] getName]/CLK"]
    set arrival [get_property $pin arrival_max_rise]
    dict lappend bands [expr {int(floor($arrival / $::env(SCAN_ARRIVAL_BAND)))}] $point
  }
  return [lmap index [lsort -integer -decreasing [dict keys $bands]] {dict get $bands $index}]
}

# With SCAN_LEAF_ORDER set, the flops of one leaf net of the tree follow
# each other, and the leaves follow a serpentine of their centres. Between
# flops of different leaves, the early and late derates act on every cell
# below their common point: on T23's tree two neighbours behind different
# group gates kept 4.9 ps of hold at FF, so nearly every scan input took a
# hold buffer.
proc scan_leaf_order {points} {
  if {![info exists ::env(SCAN_LEAF_ORDER)]} {
    return [scan_serpentine $points]
  }
  set leaves [dict create]
  foreach point $points {
    dict lappend leaves [[[lindex $point 0] findITerm CLK] getNet] $point
  }
  set centres {}
  dict for {net members} $leaves {
    set count [llength $members]
    set x [expr {[tcl::mathop::+ 0 {*}[lmap member $members {lindex $member 1}]] / $count}]
    set y [expr {[tcl::mathop::+ 0 {*}[lmap member $members {lindex $member 2}]] / $count}]
    lappend centres [list $net $x $y]
  }
  set ordered {}
  foreach centre [scan_serpentine $centres] {
    lappend ordered {*}[scan_serpentine [dict get $leaves [lindex $centre 0]]]
  }
  return $ordered
}

# Flop groups are numbered west to east, and top chain k takes group k and
# chain k of each block in its share, so that low chains meet the western
# blocks. Within a share, the block nearest to the group comes first.
set groups {}
foreach group [scan_split $points $chains] {
  set middle [expr {[tcl::mathop::+ 0 {*}[lmap point $group {lindex $point 1}]] / max(1, [llength $group])}]
  lappend groups [list $middle $group]
}
set order {}
set chain 0
foreach item [lsort -integer -index 0 $groups] {
  lassign $item middle group
  set elements {}
  foreach clock $clocks {
    set members [lsearch -all -inline -index 3 $group $clock]
    foreach band [scan_arrival_bands $members] {
      foreach point [scan_leaf_order $band] {
        lappend elements [list flop [lindex $point 0] $clock]
      }
    }
  }
  if {[llength $blocks]} {
    set share [expr {$chain / $block_chains}]
    set ranked {}
    foreach member [lrange $blocks [expr {$share * $per_share}] [expr {($share + 1) * $per_share - 1}]] {
      lappend ranked [list [expr {abs([lindex $member 1] - $middle)}] $member]
    }
    foreach entry [lsort -integer -index 0 $ranked] {
      lassign [lindex $entry 1] inst x y block_clock
      lappend elements [list block $inst $block_clock [expr {$chain % $block_chains}]]
    }
  }
  lappend order $elements
  incr chain
}

# ==============================================================================
# Stitching
# ==============================================================================

# Where a chain passes from one clock to another, a latch that is open while
# the launching clock is low holds the last bit for half a cycle, so that the
# next flop cannot take it on the same edge.
# A second run, after the final global placement, orders the chains again.
# The old latches go, and the port buffers that the flow added stay at the
# chain's ends.
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    set output [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
}

set lockups 0
set summary {}
set listing {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[llength [$previous getITerms]] == 1} {
    set load [lindex [$previous getITerms] 0]
    if {![$load isInputSignal] || ![regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} {
      break
    }
    set previous [[[$load getInst] findITerm Y] getNet]
  }
  set last_clock {}
  set last_clock_net {}
  set last_inst {}
  set length 0
  set position 0
  set chain_lockups 0
  set chain_clocks {}
  foreach element [lindex $order $chain] {
    lassign $element kind inst clock block_chain
    if {$last_clock ne {} && $clock ne $last_clock} {
      set name scan_lockup_$lockups
      set latch [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP_CELL)] $name]
      $latch setLocation {*}[$last_inst getLocation]
      $latch setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_q]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $last_clock_net
      [$latch findITerm Q] connect $output
      lappend listing [list element $chain $position lockup $name $last_clock]
      incr position
      incr lockups
      incr chain_lockups
      set previous $output
    }
    if {$clock ni $chain_clocks} {
      lappend chain_clocks $clock
    }

    if {$kind eq "flop"} {
      set input [$inst findITerm SI]
      scan_release $input
      $input connect $previous
      set previous [[$inst findITerm QN] getNet]
      set last_clock_net [[$inst findITerm CLK] getNet]
      lappend listing [list element $chain $position flop [$inst getName] $clock]
      incr length
    } else {
      set input [$inst findITerm "scan_in\[$block_chain\]"]
      scan_release $input
      $input connect $previous
      set output [$inst findITerm "scan_out\[$block_chain\]"]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan_out_$block_chain]
        $output connect $previous
      }
      set last_clock_net [dict get $block_clock_nets [$inst getName]]
      set block_length [dict get $block_lengths $block_chain]
      lappend listing [list element $chain $position block [$inst getName] $clock $block_chain $block_length]
      incr length $block_length
    }
    if {$position == 0} {
      set first [$inst getName]
    }
    set last_clock $clock
    set last_inst $inst
    incr position
  }

  # the port, or the buffer before it, moves to the chain's last net
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tail  {}
  set net   [$port getNet]
  set loads 0
  while {$net ne "NULL"} {
    set driver {}
    set inputs 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr inputs
      }
    }
    if {$inputs != $loads || $driver eq {} || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set tail  [$driver findITerm A]
    set net   [$tail getNet]
    set loads 1
  }
  if {$tail eq {}} {
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL"} {
      foreach iterm [$tied getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$tied getITerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    $port connect $previous
  } else {
    $tail disconnect
    $tail connect $previous
  }
  lappend summary [list chain $chain in "scan_in\[$chain\]" out "scan_out\[$chain\]" \
    length $length lockups $chain_lockups clocks [join $chain_clocks ,] \
    first $first last [$last_inst getName]]
}

# ==============================================================================
# Report
# ==============================================================================

# Each scan flop inverts (QN only), a lockup latch does not, and a chain
# shifts once for each flop of its length, block flops included. Names are
# written as in the netlist, without the database's escapes.
set lengths [lmap line $summary {dict get [lrange $line 2 end] length}]
file mkdir $::env(REPORTS_DIR)
set report [open [file join $::env(REPORTS_DIR) scan_chains.rpt] w]
puts $report "# [$block getName]: $chains chains, [llength $points] own flops, [llength $blocks] blocks, $lockups lockup latches"
foreach line [concat $summary $listing] {
  puts $report [string map {\\ {}} [join $line " "]]
}
close $report
puts [format "Scan stitch: %d chains of %d to %d flops, %d lockup latches" \
  $chains [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $lockups]
