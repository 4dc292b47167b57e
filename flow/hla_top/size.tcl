# ------------------------------------------------------------------------------
# size.tcl: die and core of the top from measured content
# ------------------------------------------------------------------------------

# The strip is one slice high, so the die's width follows from the whole
# engine's content (the top's and four slices') at the planned utilization.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um2 {master} {
  set dbu [[ord::get_db_block] getDefUnits]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# ==============================================================================
# Content of the top
# ==============================================================================

# The flops are counted at the size of their scan twins, which replace them
# right after the floorplan (scan_swap.tcl). The few left out of the chains
# are counted the same way.
set scan       [info exists ::env(SCAN_CLOCKS)]
set top_cells  0.0
set top_macros 0.0
set slice      ""
set slices     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$scan && [regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavour]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  if {[$master getName] eq "hla_slice"} {
    set slice $master
    incr slices
  } elseif {[$master isBlock]} {
    set top_macros [expr {$top_macros + [um2 $master]}]
  } else {
    set top_cells [expr {$top_cells + [um2 $master]}]
  }
}
if {$slices != 4} {
  error "size.tcl: expected 4 instances of hla_slice, found $slices"
}

# ==============================================================================
# Content of one slice
# ==============================================================================

# The slice's own database gives its cells and SRAMs. Before the slice has
# one, its content must be given as a number, and the die is an estimate.
if {[info exists ::env(TOP_SLICE_DB)] && [file exists $::env(TOP_SLICE_DB)]} {
  set slice_db [odb::dbDatabase_create]
  odb::read_db $slice_db $::env(TOP_SLICE_DB)
  set slice_block [[$slice_db getChip] getBlock]
  set slice_units [$slice_block getDefUnits]
  set slice_content 0.0
  foreach inst [$slice_block getInsts] {
    set master [$inst getMaster]
    set slice_content [expr {$slice_content + double([$master getWidth]) * [$master getHeight] / $slice_units / $slice_units}]
  }
  set slice_source $::env(TOP_SLICE_DB)
} elseif {[info exists ::env(TOP_SLICE_CONTENT)] && $::env(TOP_SLICE_CONTENT) ne ""} {
  set slice_content $::env(TOP_SLICE_CONTENT)
  set slice_source "given (estimate)"
} else {
  error "size.tcl: no slice database at '[expr {[info exists ::env(TOP_SLICE_DB)] ? $::env(TOP_SLICE_DB) : {}}]' and no TOP_SLICE_CONTENT"
}

# ==============================================================================
# Outline
# ==============================================================================

# West to east the strip holds the west strip, two slices, the middle block
# and two slices, with a channel on each side of the middle block and
# between the slices of a pair. The west strip holds the export port's logic
# and, against slice 0, the column of the export queue's register files.
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set margin      [expr {$::env(TOP_CORE_MARGIN_ROWS) * $row_height}]
set slice_width  [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]
set channel     $::env(TOP_CHANNEL_WIDTH)
set west_strip  $::env(TOP_WEST_STRIP)
set target      $::env(TOP_UTILIZATION)

set core_height [expr {ceil($slice_height / $row_height - 1e-6) * $row_height}]
set die_height  [expr {$core_height + 2 * $margin}]

# Slice positions are snapped to the row sites, as macros.tcl places them.
set pitch       [expr {ceil(($slice_width + $channel) / $site_width - 1e-6) * $site_width}]
set file_width  [expr {double([[[ord::get_db] findMaster fakeregfile_64x64] getWidth]) / $dbu}]
set west_strip  [expr {ceil(($west_strip + $file_width) / $site_width - 1e-6) * $site_width}]
set fixed       [expr {$west_strip + 3 * $pitch + $slice_width + $channel}]

set content   [expr {$top_cells + $top_macros + 4 * $slice_content}]
set die_width [expr {$content / $target / $die_height}]
set middle    [expr {$die_width - $fixed}]

# The key store row (four SRAMs and two pin channels) sets the narrowest
# middle block that can be placed.
set sram_width [expr {double([[[ord::get_db] findMaster fakeram_256x128] getWidth]) / $dbu}]
set middle_min [expr {4 * $sram_width + 2 * ($::env(TOP_PIN_CHANNEL_MIN) + $site_width)}]
if {$middle < $middle_min} {
  puts [format "size.tcl: middle block of %.1f um widened to %.1f um for the key store row" $middle $middle_min]
  set middle $middle_min
}

# The core is a whole number of sites wide.
set core_width [expr {ceil(($fixed + $middle) / $site_width - 1e-6) * $site_width}]
set die_width  $core_width
set die_area   [expr {$die_width * $die_height}]

# ==============================================================================
# Results
# ==============================================================================

set slice_footprint [expr {$slice_width * $slice_height}]
set own_area        [expr {$die_area - 4 * $slice_footprint}]
set lines [list \
  [format "top cells        %10.1f um2" $top_cells] \
  [format "top SRAMs        %10.1f um2" $top_macros] \
  [format "slice content    %10.1f um2 (%s)" $slice_content $slice_source] \
  [format "whole content    %10.1f um2" $content] \
  [format "die              %10.3f x %.3f um, %.1f um2" $die_width $die_height $die_area] \
  [format "core             %10.3f x %.3f um" $core_width $core_height] \
  [format "middle block     %10.3f um wide" [expr {$core_width - $fixed}]] \
  [format "aspect ratio     %10.2f" [expr {$die_width / $die_height}]] \
  [format "die utilization  %10.1f %%" [expr {100.0 * $content / $die_area}]] \
  [format "top utilization  %10.1f %% (die less slice footprints)" [expr {100.0 * ($top_cells + $top_macros) / $own_area}]]]

file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/2_outline.txt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

# Later stages report utilization against the same slice content.
odb::dbDoubleProperty_create $block top_slice_content $slice_content

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" 0 $margin \
  $core_width [expr {$margin + $core_height}]]
