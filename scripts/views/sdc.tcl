# ------------------------------------------------------------------------------
# sdc.tcl: one mode's constraints of a routed level, written out
# ------------------------------------------------------------------------------

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "sdc.tcl: $name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "sdc.tcl: cannot read $path"
  }
  return $path
}

set level   [setting VIEWS_LEVEL]
set mode    [setting VIEWS_MODE]
set corners [setting VIEWS_CORNERS]
set output  [setting VIEWS_OUTPUT]

# ==============================================================================
# Design at every corner
# ==============================================================================

# The port delays count from the register nearest the mean clock arrival
# at every corner loaded, so all corners are read together and one file
# serves each of them.
suppress_message STA 1212
define_corners {*}$corners
foreach corner $corners {
  set stream [open [readable [setting VIEWS_LIB_LIST_$corner]]]
  set libs [concat [read $stream] [setting VIEWS_LIBS_$corner]]
  close $stream
  foreach lib $libs {
    read_liberty -corner $corner [readable $lib]
  }
}
read_db [readable [setting VIEWS_DB]]
if {[[ord::get_db_block] getName] ne $level} {
  error "sdc.tcl: the database holds [[ord::get_db_block] getName], not $level"
}
foreach corner $corners {
  read_spef -corner $corner [readable [setting VIEWS_SPEF_$corner]]
}

# ==============================================================================
# Constraints of the mode
# ==============================================================================

# The mode is set as sign-off sets it, by the mode variable that the SDC
# reads, with the tree built.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [readable [setting VIEWS_SDC]]
set_propagated_clock [all_clocks]

# write_sdc gives times and loads in the session's units, which it does not
# state, so the file opens with them.
set_units -time ps -capacitance fF
set written $output.body
write_sdc -no_timestamp -digits 6 $written
set stream [open $written]
set body [read $stream]
close $stream
file delete $written
set stream [open $output w]
puts $stream "set_units -time ps -capacitance fF"
puts -nonewline $stream $body
close $stream
puts "sdc.tcl: $output ($mode, corners $corners)"
