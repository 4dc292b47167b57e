# ------------------------------------------------------------------------------
# cts_pre.tcl: top clock ports and macro pins before the tree
# ------------------------------------------------------------------------------

source flow/common/cts_pre.tcl
source $::env(TOP_FLOW_DIR)/legalize.tcl

set block [ord::get_db_block]

# The tree builder puts the SRAMs and the slices on a macro tree of their
# own and balances it against the registers only on average, which clocked
# a top's SRAMs 150 ps early and its blocks' flops 85 ps late. Every macro
# clock pin is taken off the tree here. cts_post.tcl hangs the SRAMs on the
# register tree and feeds the slices from the root.
set ::top_detached {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      continue
    }
    foreach load [[$bterm getNet] getITerms] {
      set buffer [$load getInst]
      set root [[$buffer findITerm Y] getNet]
      foreach iterm [$root getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          lappend ::top_detached [list [get_full_name $clock] [$iterm getInst] [[$iterm getMTerm] getName]]
          $iterm disconnect
        }
      }
    }
  }
}
puts "Macro clock pins held out of the tree: [llength $::top_detached]"

# Clock gates whose registers lie in several regions get a copy in each.
source $::env(TOP_FLOW_DIR)/cts_clone.tcl
