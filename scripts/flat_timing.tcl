# ------------------------------------------------------------------------------
# flat_timing.tcl: setup and hold across both levels
# ------------------------------------------------------------------------------

# Run in sta for one corner and one mode. Inputs come in FLAT_* variables
# and SIGNOFF_MODE, as set by scripts/figures.mk.
proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "flat_timing: $name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    error "flat_timing: cannot read $path"
  }
  return $path
}

set corner [setting FLAT_CORNER]
set mode   [setting SIGNOFF_MODE]

# ==============================================================================
# Netlists
# ==============================================================================

foreach lib [setting FLAT_LIBS] {
  read_liberty [readable $lib]
}
read_verilog [readable [setting FLAT_SLICE_NETLIST]]
read_verilog [readable [setting FLAT_TOP_NETLIST]]
link_design hla_top

# Each slice must link as its netlist. A missing module would leave a black
# box that times nothing inside it.
set slices {}
foreach slice [get_cells -filter "ref_name == hla_slice"] {
  if {![get_property $slice is_hierarchical]} {
    error "flat_timing: [get_full_name $slice] is not linked to the slice netlist"
  }
  lappend slices [get_full_name $slice]
}
if {[llength $slices] != 4} {
  error "flat_timing: [llength $slices] slice instances found, not 4"
}

# ==============================================================================
# Parasitics
# ==============================================================================

read_spef [readable [setting FLAT_TOP_SPEF]]
foreach slice $slices {
  read_spef -path $slice [readable [setting FLAT_SLICE_SPEF]]
}

# Ports and dummy clock loads that drive nothing carry no parasitics, so
# only drivers of loaded nets count.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $report]
    || ![regexp {Found (\d+) partially unannotated drivers} $report]} {
  error "flat_timing: unreadable parasitic annotation report:\n$report"
}
set missing {}
foreach line [split $report "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set driver [sta::find_pin $name]
  if {$driver ni {"" NULL}} {
    set net [$driver net]
  } else {
    set net [sta::find_net $name]
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "flat_timing: [llength $missing] loaded drivers without parasitics, first [lindex $missing 0]"
}

# ==============================================================================
# Constraints
# ==============================================================================

# The top's own registers: neither inside a slice nor an SRAM, which are
# macros when sign-off times the top.
proc top_register {pin} {
  set inst [$pin instance]
  set name [get_full_name $inst]
  foreach slice $::slices {
    if {[string match $slice/* $name]} {
      return 0
    }
  }
  return [expr {![get_property [get_lib_cells -of_objects $inst] is_memory]}]
}

# The clock-arrival procedures that the SDC sources count the port budgets
# from every register that they find, which in a flat netlist includes the
# slices' registers and the SRAMs (735.0 ps against 704.4 ps at SS on T20).
# Once the SDC has sourced them, their register list is cut to the top's
# own, so that the budgets count from sign-off's top-level reference. The
# whole list stays at hand for the port skew below.
proc top_registers_only {command code result operation} {
  if {$code != 0 || [file tail [lindex $command end]] ne "sdc.tcl"
      || [info commands ::clock_arrival::latencies] eq ""} {
    return
  }
  if {[info commands ::clock_arrival::every_latency] ne ""} {
    rename ::clock_arrival::every_latency ""
  }
  rename ::clock_arrival::latencies ::clock_arrival::every_latency
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [every_latency $skip] {
      dict for {pin corners} $pins {
        if {[::top_register $pin]} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
}

# Port delays then count from the registers' mean arrival on the built
# trees, as at sign-off. A level without its tree yet can be timed with
# ideal clocks (FLAT_IDEAL_CLOCKS=1), which holds for the slices too.
set ideal [expr {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS)}]
if {!$ideal} {
  set clock_tree_built 1
}
trace add execution source leave top_registers_only
read_sdc [readable [setting FLAT_SDC]]
trace remove execution source leave top_registers_only
if {[info commands ::clock_arrival::every_latency] eq ""} {
  error "flat_timing: the SDC sourced no clock-arrival procedures, so its port budgets have no known reference"
}
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# The register that each clock's port delays refer to, against the mean of
# the top's own registers and against the reference in the constraints as
# sign-off read them at the top (FLAT_SIGNOFF_SDC), where one is given.
set signoff_references [dict create]
if {[info exists ::env(FLAT_SIGNOFF_SDC)] && $::env(FLAT_SIGNOFF_SDC) ne ""} {
  set file [open [readable $::env(FLAT_SIGNOFF_SDC)]]
  foreach line [split [read $file] "\n"] {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set signoff_references $clock $pin 1
    }
  }
  close $file
  if {![dict size $signoff_references]} {
    error "flat_timing: $::env(FLAT_SIGNOFF_SDC) has no port delay with a reference pin"
  }
}
set reference_failed 0
if {!$ideal} {
  set every [::clock_arrival::every_latency]
  foreach clock {core_clk reg_clk tck} {
    set reference [array names ::clock_arrival::chosen $clock,*]
    if {[llength $reference] != 1} {
      error "flat_timing: [llength $reference] reference registers for $clock's port delays"
    }
    set pin $::clock_arrival::chosen([lindex $reference 0])
    if {![top_register $pin]} {
      error "flat_timing: $clock's port delays refer to [get_full_name $pin], not a register of the top's own"
    }
    if {[dict size $signoff_references]} {
      set expected [expr {[dict exists $signoff_references $clock] ? [dict keys [dict get $signoff_references $clock]] : {}}]
      if {$expected ne [list [get_full_name $pin]]} {
        puts "port reference $corner $mode $clock: [get_full_name $pin] here, sign-off's top refers to [expr {[llength $expected] ? [join $expected {, }] : {none}}] FAIL"
        set reference_failed 1
      }
    }
    set times {}
    dict for {register corners} [dict get $every $clock] {
      if {[top_register $register]} {
        lappend times [expr {1e12 * [lindex [dict values $corners] 0]}]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set time [expr {1e12 * [lindex [dict values [dict get $every $clock $pin]] 0]}]
    puts [format "port reference %-3s %-6s %-8s %-44s %7.1f ps, top registers %6d mean %7.1f ps" \
      $corner $mode $clock [get_full_name $pin] $time [llength $times] $mean]
  }
}

# ==============================================================================
# Port skew across the levels
# ==============================================================================

# The slices' port registers against the top's own registers on core_clk
# (design review DR-10: within FLAT_PORT_SKEW_MAX ps of their mean). A
# slice's port registers are those reached from one of its data inputs
# through buffers and inverters, or driving one of its outputs through
# them; scan_en, test_mode and the clock ports reach every flop and are
# left out. Latencies are midway between early and late, as the port
# budgets count them (the clock-arrival procedures that the SDC sources). With ideal clocks there is no
# skew to measure.
proc is_repeater_pin {pin} {
  return [regexp {^(BUF|INV|HB)} [get_property [$pin instance] ref_name]]
}
proc pin_instance {pin} {
  return [get_full_name [$pin instance]]
}
# The leaf pins on a net, less hierarchical ones.
proc leaf_pins {net direction} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq $direction && ![get_property [$pin instance] is_hierarchical]} {
      lappend found $pin
    }
  }
  return $found
}
proc slice_port_registers {slice registers} {
  set found [dict create]
  foreach hpin [get_pins $slice/*] {
    set port [string range [get_full_name $hpin] [string length $slice/] end]
    if {[string match *clk* $port] || $port in {scan_en test_mode}} {
      continue
    }
    set net [sta::find_net $slice/$port]
    if {$net in {"" NULL}} {
      error "flat_timing: no net inside $slice for its pin $port"
    }
    if {[get_property $hpin direction] eq "output"} {
      foreach pin [leaf_pins $net output] {
        for {set depth 0} {$depth < 12} {incr depth} {
          set inst [pin_instance $pin]
          if {[dict exists $registers $inst]} {
            dict set found $inst 1
            break
          }
          if {![is_repeater_pin $pin]} {
            break
          }
          set input [sta::find_pin $inst/A]
          if {$input in {"" NULL} || [$input net] in {"" NULL}} {
            break
          }
          set upstream [leaf_pins [$input net] output]
          if {[llength $upstream] != 1} {
            break
          }
          set pin [lindex $upstream 0]
        }
      }
    } else {
      set loads [leaf_pins $net input]
      for {set depth 0} {$depth < 12 && [llength $loads]} {incr depth} {
        set next {}
        foreach pin $loads {
          set inst [pin_instance $pin]
          if {[dict exists $registers $inst]} {
            dict set found $inst 1
          } elseif {[is_repeater_pin $pin]} {
            set output [sta::find_pin $inst/Y]
            if {$output ni {"" NULL} && [$output net] ni {"" NULL}} {
              lappend next {*}[leaf_pins [$output net] input]
            }
          }
        }
        set loads $next
      }
    }
  }
  return [dict keys $found]
}

set skew_failed 0
if {!$ideal} {
  set skew_max [setting FLAT_PORT_SKEW_MAX]
  set latencies [dict get $every core_clk]
  set registers [dict create]
  set top_times {}
  dict for {pin corners} $latencies {
    set inst [pin_instance $pin]
    set time [expr {1e12 * [lindex [dict values $corners] 0]}]
    dict set registers $inst $time
    if {[top_register $pin]} {
      lappend top_times $time
    }
  }
  if {![llength $top_times]} {
    error "flat_timing: no register of the top's own on core_clk"
  }
  set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
  puts [format "port skew %-3s %-6s top registers %6d mean %7.1f ps" $corner $mode [llength $top_times] $top_mean]
  foreach slice $slices {
    set times {}
    foreach inst [slice_port_registers $slice $registers] {
      lappend times [dict get $registers $inst]
    }
    if {![llength $times]} {
      error "flat_timing: no port register found in $slice"
    }
    set times  [lsort -real $times]
    set mean   [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set offset [expr {$mean - $top_mean}]
    set early  [expr {[lindex $times 0] - $top_mean}]
    set late   [expr {[lindex $times end] - $top_mean}]
    set verdict pass
    if {abs($offset) > $skew_max} {
      set verdict FAIL
      set skew_failed 1
    }
    puts [format "port skew %-3s %-6s %-8s registers %6d mean %+7.1f ps (%+7.1f to %+7.1f) bar %.1f %s" \
      $corner $mode $slice [llength $times] $offset $early $late $skew_max $verdict]
  }
}

# ==============================================================================
# Slack
# ==============================================================================

# An unconstrained design reports no slack at all, which counts as missing.
set line [format "%-3s %-6s %-10s" $corner $mode [expr {$ideal ? "ideal" : "propagated"}]]
set failed [expr {$skew_failed || $reference_failed}]
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    error "flat_timing: no $check slack at $corner in $mode"
  }
  append line [format "  %-5s WNS %8.1f ps TNS %10.1f ps" $check $worst $total]
  if {$worst < 0} {
    set failed 1
  }
}
puts $line

if {$failed} {
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  puts "FAIL: negative slack, port skew over its bar or a port reference unlike sign-off's at $corner in $mode"
  exit 1
}
