# ------------------------------------------------------------------------------
# port_registers.tcl: the slice's registers next to its data ports
# ------------------------------------------------------------------------------

# Sourced by insertion.tcl and eco.tcl.
proc is_flop {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The registers next to the data ports: reached from an input through
# buffers and inverters, or driving an output through them. scan_en and
# test_mode reach every flop and are left out; the clock ports too.
proc port_registers {block} {
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [string match *clk* [$bterm getName]]
        || [$bterm getName] in {scan_en test_mode}} {
      continue
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      for {set depth 0} {$depth < 12} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set inst [$driver getInst]
        if {[is_flop $inst]} {
          dict set registers [$inst getName] 1
          break
        }
        if {![is_repeater $inst]} {
          break
        }
        set net [[$inst findITerm A] getNet]
      }
    } else {
      set nets [list $net]
      for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
        set next {}
        foreach current $nets {
          foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
              continue
            }
            set inst [$iterm getInst]
            if {[is_flop $inst]} {
              dict set registers [$inst getName] 1
            } elseif {[is_repeater $inst]} {
              lappend next [[$inst findITerm Y] getNet]
            }
          }
        }
        set nets $next
      }
    }
  }
  return [dict keys $registers]
}
