# ------------------------------------------------------------------------------
# pins.tcl: the routed top's pins by bus, edge and layer
# ------------------------------------------------------------------------------

foreach name {VIEWS_DB VIEWS_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "pins.tcl: $name is not set"
  }
}
read_db $::env(VIEWS_DB)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]

# ==============================================================================
# Pins by bus
# ==============================================================================

# A bus is the pin name without its bit index. Its place is the span of its
# pins' centres along the edge, from the west or south corner.
set buses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regsub {\[\d+\]$} $name {} bus
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        set edge west
        set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      } else {
        error "pins.tcl: $name lies on no edge"
      }
      set key [list $edge $layer $bus [string tolower [$bterm getIoType]]]
      dict lappend buses $key $along
    }
  }
}

# ==============================================================================
# Table
# ==============================================================================

set rows {}
dict for {key places} $buses {
  lassign $key edge layer bus direction
  set low  [tcl::mathfunc::min {*}$places]
  set high [tcl::mathfunc::max {*}$places]
  lappend rows [list $edge $low $high $layer $bus $direction [llength $places]]
}

set output [open $::env(VIEWS_OUTPUT) w]
puts $output [format "die %.3f x %.3f um" [expr {[$die dx] / $units}] [expr {[$die dy] / $units}]]
puts $output [format "%-6s %-4s %-16s %-6s %5s %10s %10s" edge layer bus dir pins from_um to_um]
set totals {}
foreach row [lsort -index 1 -real [lsort -index 0 $rows]] {
  lassign $row edge low high layer bus direction count
  puts $output [format "%-6s %-4s %-16s %-6s %5d %10.3f %10.3f" $edge $layer $bus $direction $count $low $high]
  dict incr totals "$edge $layer" $count
}
dict for {key count} $totals {
  puts $output "total $key $count"
}

# ==============================================================================
# Interfaces
# ==============================================================================

# Ports by the interface that the specification groups them in, with the
# span that the interface's pins take along their edge.
set interfaces {
  {ing_*}                      {AXI4-Stream ingress}
  {exp_*}                      {AXI4-Stream export}
  {csr_* reg_clk}              {AXI4-Lite}
  {tck tms tdi tdo trst_n}     {TAP}
  {scan_* test_mode}           {scan}
  {core_clk rst_n}             {clock and reset}
}
set summary {}
foreach row $rows {
  lassign $row edge low high layer bus direction count
  set group ""
  foreach {patterns name} $interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $bus]} {
        set group $name
      }
    }
  }
  if {$group eq ""} {
    error "pins.tcl: $bus belongs to no interface"
  }
  set key [list $group $edge $layer]
  if {![dict exists $summary $key]} {
    dict set summary $key [list 0 0 $low $high]
  }
  lassign [dict get $summary $key] inputs outputs from to
  if {$direction eq "input"} {
    incr inputs $count
  } else {
    incr outputs $count
  }
  dict set summary $key [list $inputs $outputs [expr {min($from, $low)}] [expr {max($to, $high)}]]
}
puts $output [format "%-22s %-6s %-4s %6s %7s %10s %10s" interface edge layer inputs outputs from_um to_um]
dict for {key values} $summary {
  lassign $key group edge layer
  lassign $values inputs outputs from to
  puts $output [format "%-22s %-6s %-4s %6d %7d %10.3f %10.3f" $group $edge $layer $inputs $outputs $from $to]
}
close $output
puts "pins.tcl: [llength $rows] buses on [dict size $totals] edge and layer pairs"
