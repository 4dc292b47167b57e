# ------------------------------------------------------------------------------
# bumps.tcl: grid keep-outs removed, bump feed points listed
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set tech  [ord::get_db_tech]

# ==============================================================================
# Slice keep-outs
# ==============================================================================

# The M5 and M6 obstructions that pdn.tcl put over the slices kept the
# top's straps off them; the router must see the slices' own abstract.
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hla_slice"} {
    set box [$inst getBBox]
    lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] in {M5 M6} &&
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $slice_boxes} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != 2 * [llength $slice_boxes]} {
  error "bumps.tcl: removed $removed slice keep-outs, expected [expr {2 * [llength $slice_boxes]}]"
}

# ==============================================================================
# Bumps
# ==============================================================================

# The bump grid is centred on the die, with every pad inside it, and VDD and
# VSS alternate in a checkerboard. Each bump feeds the M9 straps of its net
# under its pad; those points are written for the drop analysis.
set die      [$block getDieArea]
set die_x0   [expr {double([$die xMin]) / $dbu}]
set die_y0   [expr {double([$die yMin]) / $dbu}]
set die_x1   [expr {double([$die xMax]) / $dbu}]
set die_y1   [expr {double([$die yMax]) / $dbu}]
set pitch    $::env(TOP_BUMP_PITCH)
set pad      $::env(TOP_BUMP_PAD)
set centre_x [expr {($die_x0 + $die_x1) / 2}]
set centre_y [expr {($die_y0 + $die_y1) / 2}]
set reach_x  [expr {int(floor(($die_x1 - $centre_x - $pad / 2) / $pitch))}]
set reach_y  [expr {int(floor(($die_y1 - $centre_y - $pad / 2) / $pitch))}]

set straps [dict create VDD {} VSS {}]
set layer  [$tech findLayer M9]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        dict lappend straps $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
}

file mkdir $::env(REPORTS_DIR)
set listing [open $::env(REPORTS_DIR)/2_bumps.txt w]
puts $listing [format "%-4s %10s %10s %s" net x_um y_um feed_points_on_M9_x_um]
set bumps 0
for {set i [expr {-$reach_x}]} {$i <= $reach_x} {incr i} {
  for {set j [expr {-$reach_y}]} {$j <= $reach_y} {incr j} {
    set x [expr {$centre_x + $i * $pitch}]
    set y [expr {$centre_y + $j * $pitch}]
    set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    set points {}
    foreach strap [dict get $straps $net] {
      if {abs($strap - $x) <= $pad / 2} {
        lappend points [format %.3f $strap]
      }
    }
    if {![llength $points]} {
      error "pdn.tcl: the $net bump at $x $y covers no M9 strap of its net"
    }
    puts $listing [format "%-4s %10.3f %10.3f %s" $net $x $y $points]
    incr bumps
  }
}
close $listing
puts "pdn.tcl: $bumps bumps on a $pitch um checkerboard"
