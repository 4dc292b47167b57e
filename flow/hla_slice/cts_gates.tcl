# ------------------------------------------------------------------------------
# cts_gates.tcl: clock gates sized up before the tree
# ------------------------------------------------------------------------------

source flow/common/cts_pre.tcl

# Synthesis maps every gate to ICGx1, which drove its own branch at 81 ps of
# slew and 50 ps of delay at SS (S14), and each 512-register branch then
# needed a third level of buffers below it. Each gate is swapped for the
# stronger cell of the same flavour before the tree is built.
set block [ord::get_db_block]
set db    [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^ICGx1_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    continue
  }
  set cell [$db findMaster $::env(SLICE_GATE_CELL)_ASAP7_75t_$flavour]
  if {$cell eq "NULL"} {
    error "cts_gates.tcl: no $::env(SLICE_GATE_CELL) in flavour $flavour"
  }
  $inst swapMaster $cell
  incr swapped
}
puts "Clock gates sized to $::env(SLICE_GATE_CELL): $swapped"
