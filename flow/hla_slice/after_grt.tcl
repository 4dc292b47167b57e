# ------------------------------------------------------------------------------
# after_grt.tcl: supplies and SRAM channel use after global route
# ------------------------------------------------------------------------------

source flow/common/grt_post.tcl
source flow/common/supplies.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set grid  [$block getGCellGrid]

proc um {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Each channel runs east from a mirrored macro's pin edge to the next macro
# or the core edge, as high as the shorter of the two.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lmap entry [lsort -integer -index 0 $macros] {lindex $entry 1}]

set channels {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set inst [lindex $macros $i]
  if {[$inst getOrient] ne "MY"} {
    continue
  }
  set box [$inst getBBox]
  set east [$core xMax]
  set top  [$box yMax]
  if {$i + 1 < [llength $macros]} {
    set other [[lindex $macros [expr {$i + 1}]] getBBox]
    set east [$other xMin]
    set top  [expr {min($top, [$other yMax])}]
  }
  lappend channels [list [$box xMax] [$box yMin] $east $top]
}

# ==============================================================================
# Use per layer
# ==============================================================================

set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 &&
      [$layer getRoutingLevel] <= [$block getMaxRoutingLayer]} {
    lappend layers $layer
  }
}

set report [open $::env(REPORTS_DIR)/5_channels.rpt w]
set header [format "%-22s %-5s %9s %9s %7s" channel layer capacity usage use]
puts $header
puts $report $header

set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
foreach channel $channels {
  lassign $channel x_low y_low x_high y_high
  set label "[um $x_low]-[um $x_high] um"
  foreach layer $layers {
    set capacity 0
    set usage 0
    for {set i 0} {$i + 1 < [llength $grid_x]} {incr i} {
      set x [expr {([lindex $grid_x $i] + [lindex $grid_x [expr {$i + 1}]]) / 2}]
      if {$x < $x_low || $x > $x_high} {
        continue
      }
      for {set j 0} {$j + 1 < [llength $grid_y]} {incr j} {
        set y [expr {([lindex $grid_y $j] + [lindex $grid_y [expr {$j + 1}]]) / 2}]
        if {$y < $y_low || $y > $y_high} {
          continue
        }
        set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
        set usage    [expr {$usage + [$grid getUsage $layer $i $j]}]
      }
    }
    set line [format "%-22s %-5s %9.0f %9.0f %6.1f%%" $label [$layer getName] $capacity $usage \
      [expr {$capacity ? 100.0 * $usage / $capacity : 0.0}]]
    puts $line
    puts $report $line
  }

  # nets that leave through the channel's north mouth
  set leaving {}
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box yMin] < $y_high && [$box yMax] > $y_high &&
          ([$box xMin] + [$box xMax]) / 2 > $x_low && ([$box xMin] + [$box xMax]) / 2 < $x_high} {
        lappend leaving [$net getName]
        break
      }
    }
  }
  set line [format "%-22s %-5s %9s %9d nets leave north" $label - - [llength $leaving]]
  puts $line
  puts $report $line
}
close $report
