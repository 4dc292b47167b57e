# ------------------------------------------------------------------------------
# cts_clone.tcl: one clock gate for each region of the top that it clocks
# ------------------------------------------------------------------------------

# The top's registers sit in the stretches of core between the slices: the
# west strip, the two channels and the middle block. A clock gate whose
# registers lie in two of them got a tree that crossed a slice, and its
# registers' clock arrivals spread by up to 120 ps at FF (T12: _63543_, 6
# registers in the west strip and 256 in the middle block). Each such gate
# keeps the registers of the region where most of them lie, and a copy of
# the gate, with the same clock, enable and test enable, is placed among the
# registers of each other region and clocks them. Sourced by cts_pre.tcl,
# before the tree is built.

proc top_region {x slices} {
  set region 0
  foreach span $slices {
    if {$x >= [lindex $span 1]} {
      incr region
    }
  }
  return $region
}

proc clone_gates {} {
  set block [ord::get_db_block]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hla_slice"} {
      set box [$inst getBBox]
      lappend slices [list [$box xMin] [$box xMax]]
    }
  }
  if {![llength $slices]} {
    error "cts_clone: no slice instance found"
  }

  set gates 0
  set clones 0
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      continue
    }
    # A region gate clocks other gates and is not copied, since a copy in
    # another region would take its enable from the far end of the strip
    # into the first gate level of the tree (review R-5).
    set clocks_gates 0
    foreach iterm [$gclk getITerms] {
      if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set clocks_gates 1
      }
    }
    if {$clocks_gates} {
      continue
    }
    set regions [dict create]
    foreach iterm [$gclk getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      dict lappend regions [top_region [expr {([$box xMin] + [$box xMax]) / 2}] $slices] $iterm
    }
    if {[dict size $regions] < 2} {
      continue
    }
    incr gates
    set keep  -1
    set most  0
    dict for {region loads} $regions {
      if {[llength $loads] > $most} {
        set keep $region
        set most [llength $loads]
      }
    }
    dict for {region loads} $regions {
      if {$region == $keep} {
        continue
      }
      set name  "[$inst getName]_region$region"
      set clone [odb::dbInst_create $block $master $name]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set mterm [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net isSpecial] || $mterm eq "GCLK"} {
          continue
        }
        [$clone findITerm $mterm] connect $net
      }
      set net [odb::dbNet_create $block "${name}_gclk"]
      [$clone findITerm GCLK] connect $net
      set xs 0
      set ys 0
      foreach load $loads {
        set box [[$load getInst] getBBox]
        incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
        incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
        $load disconnect
        $load connect $net
        incr moved
      }
      $clone setLocation [expr {$xs / [llength $loads]}] [expr {$ys / [llength $loads]}]
      $clone setPlacementStatus PLACED
      incr clones
      puts [format "Clock gate %s: %d registers in region %d moved to %s" \
        [$inst getName] [llength $loads] $region $name]
    }
  }
  puts "Clock gates over several regions: $gates, copies: $clones, registers moved: $moved"
  return $clones
}

clone_gates
