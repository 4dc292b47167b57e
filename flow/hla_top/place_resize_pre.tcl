# ------------------------------------------------------------------------------
# place_resize_pre.tcl: scan chains and port buffers before placement repair
# ------------------------------------------------------------------------------

# The chains are stitched on the final global placement (scan_stitch.tcl),
# which connects each scan_out port straight to its chain's last net: the
# ports' tie cells go, and no buffer stands at the port. The stock port
# buffers of the other outputs are pulled toward their logic by global
# placement, so tdo's buffer stood by the TAP, over 400 um from its pin.
# After placement the ports' slew reached 1,079 ps (scan_out[8], driven by
# slice 3, whose view gives its pins no slew limit) and 990 ps (tdo).
#
# Each output port that switches gets a buffer at its pin here, unless a
# buffer that drives only the port already stands within TOP_PORT_BUFFER_REACH
# um of it. The stage's repair then sees the long net ahead of that buffer,
# whose input has the library's slew limit, and buffers it.

source flow/common/scan_stitch.tcl

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set reach  [expr {$::env(TOP_PORT_BUFFER_REACH) * $units}]
set master [[ord::get_db] findMaster $::env(TOP_PORT_BUFFER_CELL)]
if {$master eq "NULL"} {
  error "place_resize_pre: no master $::env(TOP_PORT_BUFFER_CELL)"
}

set added 0
set kept  0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "place_resize_pre: output [$bterm getName] has no net"
  }
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]

  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set driver_inst [$driver getInst]
    set driver_name [[$driver_inst getMaster] getName]
    # a tied port does not switch
    if {[string match TIE* $driver_name]} {
      continue
    }
    lassign [$driver_inst getLocation] dx dy
    if {[string match BUF* $driver_name] && [llength [$net getITerms]] == 1
        && abs($dx - $x) + abs($dy - $y) <= $reach} {
      incr kept
      continue
    }
  }

  set name   [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $master port_buffer_$name]
  set output [odb::dbNet_create $block port_net_$name]
  # A net named as its port is the port itself in a Verilog netlist: kept
  # on the buffer's input under that name, it gave the port two drivers and
  # a loop through the buffer (T17's final netlist: tdo, exp_tlast and 19
  # more, which stopped sign-off's gate-level bench).
  if {[$net getName] eq [$bterm getName]} {
    $net rename port_core_$name
  }
  $bterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $bterm connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
}
source flow/common/supplies.tcl
puts "Port buffers: $added put at their pins, $kept already there"
