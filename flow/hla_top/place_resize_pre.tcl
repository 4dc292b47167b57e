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
puts "Port buffers: $added put at their pins, $kept already there"

# ==============================================================================
# Slice reset registers
# ==============================================================================

# Global placement left slice 3's reset register beside slice 2's, 164 um
# from its pin, with a buffer on the way (T24). Each kept register, with its
# gate, is moved into the channel beside its slice's reset pin, so that only
# a short wire lies between them.
set slice_resets 0
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "hla_slice"} {
    continue
  }
  set pin [$slice findITerm rst_n]
  set net [$pin getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL"} {
    error "place_resize_pre: no driver on [$slice getName]/rst_n"
  }
  if {![regexp {^(.*/)[^/]*$} [[$driver getInst] getName] - prefix]} {
    error "place_resize_pre: [$slice getName]/rst_n is driven by [[$driver getInst] getName], outside a kept register"
  }
  set pin_box   [$pin getBBox]
  set slice_box [$slice getBBox]
  set east      [expr {[$pin_box xMin] + [$pin_box xMax] > [$slice_box xMin] + [$slice_box xMax]}]
  set x [expr {$east ? [$slice_box xMax] + $units : [$slice_box xMin] - 3 * $units}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr slice_resets
    }
  }
}
puts "Slice reset registers: $slice_resets cells moved beside the slices' reset pins"

# ==============================================================================
# Region gates
# ==============================================================================

# Global placement pulled the west strip's region gate toward its enable's
# inputs from the middle block, into the channel between slices 0 and 1,
# 125 um from the gates that it clocks, and on T24's route the export
# register files' clock pins came 110 to 198 ps after the registers' mean
# at SS. Each top-level gate that clocks other gates is moved beside the
# most central of their clock pins, with the kept enable register of its
# region (u_NAME_wake_reg for u_NAME_gate).
set region_gates 0
foreach gate [$block getInsts] {
  if {![regexp {^u_([a-z_]+)_gate\.u_cell$} [$gate getName] - region]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    continue
  }
  # the gate pin with the least summed distance to the others, since the
  # centre of a region split by a slice can lie on the slice
  set best ""
  foreach x0 $xs y0 $ys {
    set total 0
    foreach x1 $xs y1 $ys {
      set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    if {$best eq "" || $total < $best} {
      set best $total
      set x $x0
      set y $y0
    }
  }
  set moved [list $gate]
  foreach inst [$block getInsts] {
    if {[string first "u_${region}_wake_reg/" [$inst getName]] == 0
        && ![regexp {/(place|wire|rebuffer|split)[0-9]+$} [$inst getName]]} {
      lappend moved $inst
    }
  }
  foreach inst $moved {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts [format "Region gate %s: %d cells moved to %.1f %.1f um" [$gate getName] [llength $moved] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
  incr region_gates
}

source flow/common/supplies.tcl
