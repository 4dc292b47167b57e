# ------------------------------------------------------------------------------
# summary.tcl: timing and area summaries of a stage
# ------------------------------------------------------------------------------

# Writes STEM_timing.txt (slack at each corner) and STEM_paths.txt (the worst
# setup path of each endpoint group and the worst hold paths).
proc write_timing_summary {stem} {
  set timing [open ${stem}_timing.txt w]
  foreach corner $::env(CORNERS) {
    puts $timing [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  close $timing
  puts [exec cat ${stem}_timing.txt]

  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > ${stem}_paths.txt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -digits 1 >> ${stem}_paths.txt
}

# Writes STEM_area.txt: the top's own cells, the utilizations of the core,
# the die and the top's own area, and the aspect ratio.
proc write_area_summary {stem} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set cells 0
  set cell_area  0.0
  set tap_area   0.0
  set sram_area  0.0
  set footprints 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq "hla_slice"} {
      set footprints [expr {$footprints + $area}]
    } elseif {[$master isBlock]} {
      set sram_area [expr {$sram_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set slice_content [[odb::dbDoubleProperty_find $block top_slice_content] getValue]
  set die  [$block getDieArea]
  set core [$block getCoreArea]
  set die_area  [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set own       [expr {$cell_area + $tap_area + $sram_area}]

  set report [open ${stem}_area.txt w]
  puts $report [format "top cells          %8d (%.1f um2), taps %.1f um2, SRAMs %.1f um2" $cells $cell_area $tap_area $sram_area]
  puts $report [format "die                %8.3f x %.3f um (aspect %.2f)" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] [expr {double([$die dx]) / [$die dy]}]]
  puts $report [format "core utilization   %8.1f %% (cells, taps, SRAMs and slice footprints)" \
    [expr {100.0 * ($own + $footprints) / $core_area}]]
  puts $report [format "die utilization    %8.1f %% (slice content %.1f um2 each)" \
    [expr {100.0 * ($own + 4 * $slice_content) / $die_area}] $slice_content]
  puts $report [format "top utilization    %8.1f %% (die less slice footprints)" \
    [expr {100.0 * $own / ($die_area - $footprints)}]]
  close $report
  puts [exec cat ${stem}_area.txt]
}
