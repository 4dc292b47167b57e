# ------------------------------------------------------------------------------
# macros.tcl: slices, key store and export queue along the strip
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site_width [expr {double([$found getWidth]) / $dbu}]
    set row_height [expr {double([$found getHeight]) / $dbu}]
  }
}

# Instances are found by master and taken in name order, which is slice
# order for the slices and for both SRAM groups.
proc instances_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "macros.tcl: expected $count instances of $master_name, found [llength $found]"
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set slices    [instances_of hla_slice 4]
set key_store [instances_of fakeram_256x128 4]
set queue     [instances_of fakeregfile_64x64 4]

# ==============================================================================
# Slices
# ==============================================================================

# The slice's signal pins are on its east edge. Slices 0 and 1 stay R0 and
# slices 2 and 3 are mirrored, so that every slice faces the middle block.
lassign [master_size [lindex $slices 0]] slice_width slice_height
set channel    $::env(TOP_CHANNEL_WIDTH)
set pitch      [expr {ceil(($slice_width + $channel) / $site_width - 1e-6) * $site_width}]
lassign [master_size [lindex $queue 0]] file_width file_height
set west_strip [expr {ceil(($::env(TOP_WEST_STRIP) + $file_width) / $site_width - 1e-6) * $site_width}]

set slice_x(0) [expr {$core_x0 + $west_strip}]
set slice_x(1) [expr {$slice_x(0) + $pitch}]
set slice_x(3) [expr {$core_x1 - $slice_width}]
set slice_x(2) [expr {$slice_x(3) - $pitch}]

foreach index {0 1 2 3} orientation {R0 R0 MY MY} {
  place_fixed [lindex $slices $index] $slice_x($index) $core_y0 $orientation
}

# ==============================================================================
# Key store row
# ==============================================================================

# Four SRAMs sit on the south edge of the middle block. Their pins are on
# one side, so they form two mirrored pairs, each facing a shared pin
# channel, with the outer SRAMs back to back with the slice channels.
set middle_x0 [expr {$slice_x(1) + $pitch}]
set middle_x1 [expr {$slice_x(2) - $channel}]
lassign [master_size [lindex $key_store 0]] sram_width sram_height
set pin_channel [expr {($middle_x1 - $middle_x0 - 4 * $sram_width) / 2}]
set pin_channel [expr {floor($pin_channel / $site_width) * $site_width}]
if {$pin_channel < $::env(TOP_PIN_CHANNEL_MIN)} {
  error "macros.tcl: key store pin channels of $pin_channel um are below $::env(TOP_PIN_CHANNEL_MIN) um"
}

set sram_x(0) $middle_x0
set sram_x(1) [expr {$sram_x(0) + $sram_width + $pin_channel}]
set sram_x(2) [expr {$sram_x(1) + $sram_width}]
set sram_x(3) [expr {$sram_x(2) + $sram_width + $pin_channel}]

foreach index {0 1 2 3} orientation {MY R0 MY R0} {
  place_fixed [lindex $key_store $index] $sram_x($index) $core_y0 $orientation
}

# ==============================================================================
# Export queue
# ==============================================================================

# The register files stand in a column in the west strip, against slice 0,
# with their pins facing west to the export port's logic. The merger's rows
# reach them registered, through the corridor, and the read data stays beside
# the port. Kept out of the middle block, they leave its whole width above the
# key store to the front end and the merger. Positions are whole sites and
# rows, as place_macro snaps them.
set file_x     [expr {$slice_x(0) - ceil($file_width / $site_width - 1e-6) * $site_width}]
set file_pitch [expr {ceil($file_height / $row_height - 1e-6) * $row_height}]
foreach index {0 1 2 3} {
  place_fixed [lindex $queue $index] $file_x [expr {$core_y0 + $index * $file_pitch}] R0
}

puts [format "macros.tcl: slice channels %.3f um, pin channels %.3f um, middle block %.3f to %.3f um" \
  [expr {$pitch - $slice_width}] $pin_channel $middle_x0 $middle_x1]
