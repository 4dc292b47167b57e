# ------------------------------------------------------------------------------
# insertion.tcl: the routed slice's insertion delay at its data ports
# ------------------------------------------------------------------------------

# Prints the clock latency of the registers next to the slice's data ports
# (reached from an input through buffers and inverters, or driving an
# output through them), one corner a session, on the final database with
# its extracted parasitics. scan_en and test_mode reach every flop through
# their trees and are left out. The top's tree takes the median at each
# corner as the slice's insertion (TOP_SLICE_INSERTION_* in
# flow/hla_top/config.mk).
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::env(SIGNOFF_MODE) flow
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef
source /opt/signoff/sdc.tcl

set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set block [ord::get_db_block]

proc is_flop {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

set registers {}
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

set times {}
dict for {pin corners} $latencies {
  if {[dict exists $registers [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
    lappend times [expr {1e12 * [lindex [dict values $corners] 0]}]
  }
}
if {[llength $times] == 0} {
  error "insertion.tcl: no port register found"
}
set times [lsort -real $times]
set count [llength $times]
puts [format "Insertion at %s: %d port registers, median %.1f ps (%.1f to %.1f)" $corner $count \
  [lindex $times [expr {$count / 2}]] [lindex $times 0] [lindex $times end]]
