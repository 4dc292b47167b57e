# ------------------------------------------------------------------------------
# netlist.tcl: a routed level's netlist, scan and repair cells included
# ------------------------------------------------------------------------------

foreach name {VIEWS_DB VIEWS_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "netlist.tcl: $name is not set"
  }
}
read_db $::env(VIEWS_DB)

# Fill, taps and decaps have no signal pin and stay out, as in the flow's
# own netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_OUTPUT)
puts "netlist.tcl: $::env(VIEWS_OUTPUT), [llength $physical] physical-only masters left out"
