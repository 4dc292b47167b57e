# ------------------------------------------------------------------------------
# macros.tcl: SRAM row along the south edge
# ------------------------------------------------------------------------------

# The sketch banks come first in bank order, then the flow-table ways. Each
# pair is mirrored so that both pin edges face one shared channel, and the
# backs of neighbouring pairs touch.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]

proc sram_instances {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

set row [concat \
  [sram_instances $block fakeram_256x128] \
  [sram_instances $block fakeram7_128x64]]
if {[llength $row] == 0} {
  error "macros.tcl: no SRAM instance found"
}

# ==============================================================================
# Channels
# ==============================================================================

# Macro widths are rounded up to whole sites, so every macro is on the grid.
proc site_span {inst site_width} {
  set width [[$inst getMaster] getWidth]
  return [expr {($width + $site_width - 1) / $site_width * $site_width}]
}

set macro_width 0
foreach inst $row {
  incr macro_width [site_span $inst $site_width]
}

# Each pair gets its planned channel, and any width beyond the row's own is
# shared out evenly.
set channels {}
foreach width $::env(SLICE_CHANNELS_UM) {
  lappend channels [expr {round($width * $units) / $site_width * $site_width}]
}
set count [expr {([llength $row] + 1) / 2}]
if {[llength $channels] != $count} {
  error "macros.tcl: $count channels, but SLICE_CHANNELS_UM gives [llength $channels]"
}
set spare [expr {[$core dx] - $macro_width - [tcl::mathop::+ {*}$channels]}]
if {$spare < 0} {
  error "macros.tcl: the core is [expr {-$spare / double($units)}] um short of the macro row"
}
set share [expr {$spare / $count / $site_width * $site_width}]
set channels [lmap channel $channels {expr {$channel + $share}}]
puts "SRAM row: [llength $row] macros, channels of [lmap channel $channels {format %.3f [expr {$channel / double($units)}]}] um"

# ==============================================================================
# Placement
# ==============================================================================

# The core's lower edge lies on a row boundary and on an M4 track of the
# macros' pin pitch, so every pin lands on a track.
set x [$core xMin]
set y [$core yMin]
set pair 0
foreach {first second} $row {
  foreach inst [list $first $second] orientation {MY R0} {
    if {$inst eq ""} {
      continue
    }
    place_macro -macro_name [$inst getName] -orientation $orientation -exact \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
    $inst setPlacementStatus FIRM
    incr x [site_span $inst $site_width]
    if {$orientation eq "MY"} {
      incr x [lindex $channels $pair]
    }
  }
  incr pair
}
