# ------------------------------------------------------------------------------
# figures.tcl: utilization, SLVT share and gated flops of a level
# ------------------------------------------------------------------------------

# Run in openroad on a level's database. FIGURES_DB names it, and
# FIGURES_BLOCK_DBS the databases of the hardened blocks placed in it, whose
# content counts into the die. The bars come as fractions in
# FIGURES_SLVT_MAX, FIGURES_GATED_MIN and, as low and high pairs,
# FIGURES_UTILIZATION for the level's own area and FIGURES_DIE_UTILIZATION
# for a level with blocks.
proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "figures: $name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    error "figures: cannot read $path"
  }
  return $path
}

set failures 0
proc row {figure level value {bar -} {verdict -} {basis ""}} {
  puts [string trimright [format "%-21s %-10s %10s  %-16s %-7s %s" $figure $level $value $bar $verdict $basis]]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
}

proc percent {fraction} {
  return [format %.1f%% [expr {100.0 * $fraction}]]
}

# ==============================================================================
# Counts
# ==============================================================================

# Content counts standard cells, taps and macros; fill and decaps are left
# out. SLVT share and gated flops count logic cells only, without taps.
proc content {block} {
  set counts [dict create area 0.0 macro_area 0.0 cells 0 slvt 0 flops 0 gated 0 clock_gates 0 open_gates 0 masters {}]
  set gated_nets {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {$type eq "CORE_SPACER"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {[$master isBlock]} {
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
      dict lappend counts masters [$master getName]
      continue
    }
    if {$type eq "CORE_WELLTAP"} {
      continue
    }
    dict incr counts cells
    if {[string match *_SL [$master getName]]} {
      dict incr counts slvt
    }
    if {[string match ICG* [$master getName]]} {
      dict incr counts clock_gates
      if {[held_open $inst]} {
        dict incr counts open_gates
      }
    }
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]} {
      dict incr counts flops
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        error "figures: flop [$inst getName] has no clock net"
      }
      if {[behind_gate [$clock getNet]]} {
        dict incr counts gated
      }
    }
  }
  return $counts
}

# A clock net is gated when an ICG with a real enable drives it, directly or
# through buffers, inverters and gates held open. Nets once judged are
# kept, since a tree shares them.
proc behind_gate {net} {
  global gate_of_net
  set name [$net getName]
  if {[info exists gate_of_net($name)]} {
    return $gate_of_net($name)
  }
  set gate_of_net($name) 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [[$iterm getInst] getMaster]
    set input  NULL
    if {[string match ICG* [$driver getName]]} {
      if {![held_open [$iterm getInst]]} {
        set gate_of_net($name) 1
        continue
      }
      set input [[$iterm getInst] findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$driver getName]]} {
      set input [[$iterm getInst] findITerm A]
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set gate_of_net($name) [behind_gate [$input getNet]]
    }
  }
  return $gate_of_net($name)
}

# A gate whose ENA is tied to a constant, or whose SE is tied high, is no
# gate of its own and is traced as a buffer. The top's explicit gates for
# registers without an enable have ENA tied high.
proc held_open {gate} {
  global open_of_gate
  set name [$gate getName]
  if {![info exists open_of_gate($name)]} {
    set open_of_gate($name) [expr {[constant [input_pin $gate ENA]] ne "" \
                                   || [constant [input_pin $gate SE]] eq "1"}]
  }
  return $open_of_gate($name)
}

proc input_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "figures: [$inst getName] has no $pin pin"
  }
  return $iterm
}

# The constant on an input pin: 1 or 0 from a tie cell or a supply net, x
# for a pin that nothing drives, empty for a signal. Buffers and inverters
# between are followed.
proc constant {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return x
  }
  switch -- [$net getSigType] {
    POWER  { return 1 }
    GROUND { return 0 }
  }
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      continue
    }
    set cell [[[$pin getInst] getMaster] getName]
    if {[string match TIEHI* $cell]} {
      return 1
    } elseif {[string match TIELO* $cell]} {
      return 0
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      return [constant [input_pin [$pin getInst] A]]
    } elseif {[regexp {^(INV|CKINV)} $cell]} {
      return [string map {1 0 0 1} [constant [input_pin [$pin getInst] A]]]
    }
    return ""
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] in {INPUT INOUT}} {
      return ""
    }
  }
  return x
}

# ==============================================================================
# Level
# ==============================================================================

read_db [readable [setting FIGURES_DB]]
set block [ord::get_db_block]
set level [$block getName]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set die_area  [expr {double([$die dx]) * [$die dy]}]
if {$core_area <= 0} {
  error "figures: $level has no core area"
}

set own [content $block]
foreach name {cells flops} {
  if {[dict get $own $name] == 0} {
    error "figures: $level has no $name"
  }
}

# ==============================================================================
# Hardened blocks
# ==============================================================================

# Each copy of a block adds its own content to the die and to the engine's
# cell counts. SRAMs stay macros.
set blocks {}
if {[info exists ::env(FIGURES_BLOCK_DBS)]} {
  foreach path $::env(FIGURES_BLOCK_DBS) {
    set database [odb::dbDatabase_create]
    odb::read_db $database [readable $path]
    set other [[$database getChip] getBlock]
    dict set blocks [$other getName] [content $other]
  }
}
set total $own
set die_content [dict get $own area]
set footprints 0.0
set placed {}
foreach name [dict keys $blocks] {
  set master [[ord::get_db] findMaster $name]
  set copies [llength [lsearch -all [dict get $own masters] $name]]
  if {$master eq "NULL" || $copies == 0} {
    error "figures: block $name is not placed in $level"
  }
  set inner [dict get $blocks $name]
  set footprint [expr {double([$master getWidth]) * [$master getHeight]}]
  set footprints [expr {$footprints + $copies * $footprint}]
  lappend placed "$copies $name"
  set die_content [expr {$die_content + $copies * ([dict get $inner area] - $footprint)}]
  foreach count {cells slvt flops gated} {
    dict incr total $count [expr {$copies * [dict get $inner $count]}]
  }
}

# ==============================================================================
# Table
# ==============================================================================

# The bars hold for the engine, so a level with blocks is judged on its
# total and shows its own share for reference.
set slvt_max  [setting FIGURES_SLVT_MAX]
set gated_min [setting FIGURES_GATED_MIN]

proc judged {share bar above} {
  if {$above} {
    return [expr {$share >= $bar ? "pass" : "FAIL"}]
  }
  return [expr {$share <= $bar ? "pass" : "FAIL"}]
}

proc within {share bounds} {
  lassign $bounds low high
  return [expr {$share >= $low && $share <= $high ? "pass" : "FAIL"}]
}
proc bounds {name} {
  set bounds [setting $name]
  if {[llength $bounds] != 2 || ![string is double -strict [lindex $bounds 0]]
      || ![string is double -strict [lindex $bounds 1]] || [lindex $bounds 0] > [lindex $bounds 1]} {
    error "figures: $name is '$bounds', not a low and a high fraction"
  }
  return $bounds
}
proc span {bounds} {
  return "[percent [lindex $bounds 0]] to [percent [lindex $bounds 1]]"
}

# A level with blocks is judged on its own content over the die less the
# blocks' footprints (channels included) and on the whole content over the
# die; its core figure counts the footprints and stands for reference. A
# level without blocks is judged over its core.
set own_bounds [bounds FIGURES_UTILIZATION]
row figure level value bar verdict basis
if {[dict size $blocks]} {
  set die_bounds [bounds FIGURES_DIE_UTILIZATION]
  set share [expr {([dict get $own area] - $footprints) / ($die_area - $footprints)}]
  row utilization $level [percent $share] [span $own_bounds] [within $share $own_bounds] \
    "own content over the die less [join $placed {, }]"
  set share [expr {$die_content / $die_area}]
  row "die utilization" $level [percent $share] [span $die_bounds] [within $share $die_bounds] \
    "whole content over the die"
  row "core utilization" $level [percent [expr {[dict get $own area] / $core_area}]] - - \
    "own content and footprints over the core"
} else {
  set share [expr {[dict get $own area] / $core_area}]
  row utilization $level [percent $share] [span $own_bounds] [within $share $own_bounds] "over the core"
  row "footprint utilization" $level [percent [expr {[dict get $own area] / $die_area}]] - - \
    "over the die"
}

foreach {figure count base bar above} [list     "SLVT share"  slvt  cells $slvt_max  0 \
    "gated flops" gated flops $gated_min 1] {
  set share [expr {double([dict get $own $count]) / [dict get $own $base]}]
  set mark  [expr {$above ? ">=" : "<="}]
  if {[dict size $blocks]} {
    row $figure $level [percent $share]
    set share [expr {double([dict get $total $count]) / [dict get $total $base]}]
    row $figure engine [percent $share] "$mark [percent $bar]" [judged $share $bar $above]
  } else {
    row $figure $level [percent $share] "$mark [percent $bar]" [judged $share $bar $above]
  }
}

puts [format "%s: %d cells, %d SLVT, %d flops, %d gated, %d of %d clock gates held open" $level \
  [dict get $own cells] [dict get $own slvt] [dict get $own flops] [dict get $own gated] \
  [dict get $own open_gates] [dict get $own clock_gates]]
if {$failures} {
  puts "FAIL: $failures figures of $level miss their bars"
  exit 1
}
