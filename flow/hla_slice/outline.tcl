# ------------------------------------------------------------------------------
# outline.tcl: slice outline from the synthesized area
# ------------------------------------------------------------------------------

# The strip fixes the height, so the width follows from the content at the
# planned utilization. It never drops below the macro columns with their
# channels.

set block     [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set units     [$block getDbUnitsPerMicron]
set site_um   [expr {[$site getWidth] / double($units)}]
set row_um    [expr {[$site getHeight] / double($units)}]

# Each flop is counted at the width of the scan twin that replaces it once
# the floorplan is built (flow/common/scan_swap.tcl), 0.27 um wider for
# every drive, so that the outline holds the content that is placed.
set db        [ord::get_db]
set cell_um2  0.0
set twin_um2  0.0
set macro_um2 0.0
set row_width 0.0
set columns   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin ne "NULL"} {
      set twin_um2 [expr {$twin_um2 + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($units * $units)}]
      set master $twin
    }
  }
  set width  [expr {[$master getWidth] / double($units)}]
  set area   [expr {$width * [$master getHeight] / double($units)}]
  if {[$master isBlock]} {
    set macro_um2 [expr {$macro_um2 + $area}]
    if {[$master getName] eq "fakeram_256x128"} {
      set row_width [expr {$row_width + ceil($width / $site_um) * $site_um}]
      incr columns
    }
  } else {
    set cell_um2 [expr {$cell_um2 + $area}]
  }
}

# ==============================================================================
# Sizes
# ==============================================================================

set margin      $::env(SLICE_MARGIN_UM)
set die_height  $::env(SLICE_HEIGHT_UM)
set core_height [expr {$die_height - 2 * $margin}]
set channels    [expr {($columns + 1) / 2}]
if {[llength $::env(SLICE_CHANNELS_UM)] != $channels} {
  error "outline.tcl: $channels channels, but SLICE_CHANNELS_UM gives [llength $::env(SLICE_CHANNELS_UM)]"
}

set area_width  [expr {($cell_um2 + $macro_um2) / ($::env(SLICE_UTILIZATION) * $core_height)}]
set row_min     [expr {$row_width + [tcl::mathop::+ {*}$::env(SLICE_CHANNELS_UM)]}]
set core_width  [expr {max($area_width, $row_min)}]
set core_width  [expr {ceil($core_width / $site_um) * $site_um}]
set die_width   [expr {$core_width + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Slice outline: cells %.1f um2 (%.1f um2 of it for scan twins), macros %.1f um2 in %d columns" \
  $cell_um2 $twin_um2 $macro_um2 $columns]
puts [format "Slice outline: width %.2f um from area, %.2f um from the macro columns" $area_width $row_min]
puts [format "Slice outline: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_um2 + $macro_um2) / ($core_width * $core_height)}]]
