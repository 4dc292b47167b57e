# ------------------------------------------------------------------------------
# scan_swap.tcl: scan flops and clock gates onto scan_en
# ------------------------------------------------------------------------------

# Run as POST_FLOORPLAN_TCL. The kit's scan_replace crashes on ASAP7, and
# swapMaster refuses a master with more pins, so each DFFHQN flop is built
# again as its SDFH twin of the same flavour and drive, under the same name.
# Until the chains are stitched, SI is joined to the flop's own QN, so that no
# input floats and the flop still works in mission mode.
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
set clocks      $::env(SCAN_CLOCKS)
set excluded    [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

# Clock port behind a pin, through buffers and gates. A path through an
# inverter, a divider or any other logic gives no port.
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

# ==============================================================================
# Flops
# ==============================================================================

set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set reason {}
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set reason "excluded by name"
    }
  }
  set port [scan_clock_port [$inst findITerm CLK]]
  if {$reason eq {} && $port ni $clocks} {
    set reason "clock [expr {$port eq {} ? {not from a port} : $port}]"
  }
  if {$reason ne {}} {
    dict incr skipped $reason
    continue
  }

  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for $master"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    lappend connections [[$iterm getMTerm] getName] [$iterm getNet] [$iterm getModNet]
  }
  set module   [$inst getModule]
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set status   [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name 0 $module]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  foreach {terminal net modnet} $connections {
    set iterm [$inst findITerm $terminal]
    if {$net ne "NULL"} {
      $iterm connect $net
    }
    if {$modnet ne "NULL"} {
      $iterm connect $modnet
    }
  }
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
    [$inst findITerm QN] connect $output
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect $output
  incr swapped
}

# ==============================================================================
# Clock gates
# ==============================================================================

# Inferred gates have SE on a low tie cell, which goes once it drives
# nothing else. A gate on an unscanned clock (tck) keeps its tie, since
# scan_en there would only add a path into that clock.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set port [scan_clock_port [$inst findITerm CLK]]
  if {$port ni $clocks} {
    dict incr skipped "gate on clock $port"
    continue
  }
  set ties {}
  set driven 0
  if {$net ne "NULL"} {
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        incr driven
        if {[string match TIELO* [[[$candidate getInst] getMaster] getName]]} {
          lappend ties [$candidate getInst]
        }
      }
    }
    if {$driven != [llength $ties] || [llength [$net getBTerms]]} {
      error "scan_swap: SE of gate [$inst getName] is on [$net getName], which no low tie alone drives"
    }
  }
  $pin disconnect
  $pin connect $scan_enable
  if {$net ne "NULL" && [llength [$net getITerms]] == [llength $ties]} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
  incr gates
}

puts "Scan swap: $swapped flops to scan twins, $gates clock gates onto scan_en"
dict for {reason count} $skipped {
  puts [format "  left out, %-28s %d" $reason $count]
}
