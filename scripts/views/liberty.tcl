# ------------------------------------------------------------------------------
# liberty.tcl: timing view of a routed level at one corner
# ------------------------------------------------------------------------------

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "liberty.tcl: $name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "liberty.tcl: cannot read $path"
  }
  return $path
}

set level  [setting VIEWS_LEVEL]
set corner [setting VIEWS_CORNER]
set output [setting VIEWS_OUTPUT]

# ==============================================================================
# Design and parasitics
# ==============================================================================

# The kit's cells come as a list file, the macros' views one by one.
set stream [open [readable [setting VIEWS_LIB_LIST]]]
set libs [concat [read $stream] [setting VIEWS_LIBS]]
close $stream
suppress_message STA 1212
foreach lib $libs {
  read_liberty [readable $lib]
}
read_db [readable [setting VIEWS_DB]]
if {[[ord::get_db_block] getName] ne $level} {
  error "liberty.tcl: the database holds [[ord::get_db_block] getName], not $level"
}
read_spef [readable [setting VIEWS_SPEF]]

# ==============================================================================
# Constraints
# ==============================================================================

# write_timing_model counts an input's driving cell into every arc from it,
# the clock port's too, and the chip counts its own driver again. The
# slice's SDC leaves the driver out under VIEW_SDC; the top's has no such
# switch, so the command is taken out for this session and its calls counted.
set ::env(VIEW_SDC) 1
set ::drivers_dropped 0
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
  incr ::drivers_dropped
}

# The flow's mode leaves scan_en and test_mode free, so that the view holds
# the shift arcs beside the functional ones.
set ::env(SIGNOFF_MODE) [setting VIEWS_MODE]
set ::clock_tree_built 1
read_sdc [readable [setting VIEWS_SDC]]
set_propagated_clock [all_clocks]

rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

set written [setting VIEWS_VIEW_SDC]
write_sdc -no_timestamp -digits 6 $written
set stream [open $written]
set constraints [read $stream]
close $stream
if {[string first set_driving_cell $constraints] >= 0} {
  error "liberty.tcl: the constraints still drive an input ($written)"
}
puts "liberty.tcl: $::drivers_dropped set_driving_cell calls left out"

# ==============================================================================
# Insertion delay
# ==============================================================================

# The view's clock tree arcs are written without the derates, and its
# latest one stops at a block's clock pin. Each clock's latency at its
# registers, the blocks' own trees included, goes to the log beside them.
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts [format "insertion %-8s %-3s mean %8.1f ps" $name $corner [mean_clock_arrival $name]]
  report_clock_latency -include_internal_latency -clock $name -digits 1
}

# ==============================================================================
# View
# ==============================================================================

write_timing_model -library_name ${level}_$corner -cell_name $level $output
puts "liberty.tcl: $output"
