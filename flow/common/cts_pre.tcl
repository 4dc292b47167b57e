# ------------------------------------------------------------------------------
# cts_pre.tcl: clock port buffers before the tree
# ------------------------------------------------------------------------------

# The tree builder puts its root buffer at the centre of the sinks, so the
# port's own driver saw 37 fF of wire and a 300-ps slew. Each clock port gets
# a buffer beside its pin, and the tree is built from that buffer's output.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_ports -quiet [get_full_name $source]]
    if {$port eq ""} {
      continue
    }
    set name  [get_full_name $port]
    set bterm [$block findBTerm $name]
    set box   [$bterm getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($units)}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($units)}]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx12_ASAP7_75t_L \
      -location [list $x $y] -buffer_name ${name}_port_buffer -net_name ${name}_port
    puts [format "Clock port %s buffered at %.2f %.2f um" $name $x $y]
  }
}

# The platform estimates clock wires at 51 ohm/um, and the tree is routed on
# M4 to M6 at about 19. Built to the platform's figure, the slice's tree came
# out 100 ps deeper, which the root gate's enable could not absorb.
set_wire_rc -clock -layer M5
