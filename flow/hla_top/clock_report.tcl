# ------------------------------------------------------------------------------
# clock_report.tcl: macro clock pins against the registers' mean
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Latency at a clock pin, midway between early and late as the port budgets
# count it, in ps. Timing is brought up to date first, since the path
# iterator reads stale arrivals after an edit.
proc pin_latency {pin clock corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# Writes PATH: for each corner, each slice's port registers (pin latency
# plus the slice's insertion, TOP_SLICE_INSERTION_*) and each SRAM clock pin
# against the mean latency of the top's registers on the same clock.
proc write_clock_report {path} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[sta::is_clock $pin]} {
        lappend pins [list [get_full_name $pin] [get_full_name [lindex [get_property $pin clocks] 0]] \
          [expr {[[$inst getMaster] getName] eq "hla_slice"}]]
      }
    }
  }

  set report [open $path w]
  puts $report [format "%-8s %-40s %9s %9s %9s %9s" corner pin latency insertion mean skew]
  foreach corner $::env(CORNERS) {
    set means [dict create]
    foreach entry $pins {
      lassign $entry pin clock slice
      if {![dict exists $means $clock]} {
        dict set means $clock [mean_clock_arrival $clock $corner]
      }
      set mean    [dict get $means $clock]
      set latency [pin_latency $pin $clock $corner]
      set extra   [expr {$slice ? $::env(TOP_SLICE_INSERTION_[string toupper $corner]) : 0.0}]
      puts $report [format "%-8s %-40s %9.1f %9.1f %9.1f %9.1f" $corner $pin $latency $extra $mean \
        [expr {$latency + $extra - $mean}]]
    }
  }
  close $report
  puts [exec cat $path]
}
