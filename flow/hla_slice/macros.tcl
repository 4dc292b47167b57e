# ------------------------------------------------------------------------------
# macros.tcl: SRAM columns along the south edge
# ------------------------------------------------------------------------------

# Each sketch bank stands on the south edge in bank order, and each
# flow-table way stands on the bank of the same column from the west, with
# its pins on the same side. Neighbouring columns are mirrored in pairs so
# that both pin edges face one shared channel, and the backs of neighbouring
# pairs touch.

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

set banks [sram_instances $block fakeram_256x128]
set ways  [sram_instances $block fakeram7_128x64]
if {[llength $banks] == 0} {
  error "macros.tcl: no sketch bank SRAM found"
}
if {[llength $ways] > [llength $banks]} {
  error "macros.tcl: [llength $ways] flow-table ways for [llength $banks] columns"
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
foreach inst $banks {
  incr macro_width [site_span $inst $site_width]
}

# Each pair gets its planned channel, and any width beyond the row's own is
# shared out evenly.
set channels {}
foreach width $::env(SLICE_CHANNELS_UM) {
  lappend channels [expr {round($width * $units) / $site_width * $site_width}]
}
set count [expr {([llength $banks] + 1) / 2}]
if {[llength $channels] != $count} {
  error "macros.tcl: $count channels, but SLICE_CHANNELS_UM gives [llength $channels]"
}
set spare [expr {[$core dx] - $macro_width - [tcl::mathop::+ {*}$channels]}]
if {$spare < 0} {
  error "macros.tcl: the core is [expr {-$spare / double($units)}] um short of the macro columns"
}
set share [expr {$spare / $count / $site_width * $site_width}]
set channels [lmap channel $channels {expr {$channel + $share}}]
puts "SRAM columns: [llength $banks] banks, [llength $ways] ways stacked, channels of [lmap channel $channels {format %.3f [expr {$channel / double($units)}]}] um"

# ==============================================================================
# Placement
# ==============================================================================

# The core's lower edge lies on a row boundary and on an M4 track of the
# macros' pin pitch, so every pin lands on a track. A stacked way keeps both
# grids: its offset from the core edge is a whole number of their common
# step (2.16 um) above the bank and its keep-out.
set step  [expr {round($::env(SLICE_STACK_STEP_UM) * $units)}]
set gap   [expr {2 * round($::env(SLICE_HALO_Y_UM) * $units)}]
set x     [$core xMin]
set y     [$core yMin]
for {set index 0} {$index < [llength $banks]} {incr index} {
  set bank [lindex $banks $index]
  set orientation [expr {$index % 2 ? "R0" : "MY"}]
  place_macro -macro_name [$bank getName] -orientation $orientation -exact \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
  $bank setPlacementStatus FIRM

  if {$index < [llength $ways]} {
    set way [lindex $ways $index]
    set above [expr {[[$bank getBBox] yMax] + $gap - $y}]
    set above [expr {$y + ($above + $step - 1) / $step * $step}]
    place_macro -macro_name [$way getName] -orientation $orientation -exact \
      -location [list [expr {$x / double($units)}] [expr {$above / double($units)}]]
    $way setPlacementStatus FIRM
  }

  incr x [site_span $bank $site_width]
  if {$orientation eq "MY"} {
    incr x [lindex $channels [expr {$index / 2}]]
  }
}
