# ------------------------------------------------------------------------------
# corridor.tcl: open M6 band of the slice abstract
# ------------------------------------------------------------------------------

# The widest band of the slice's height that no M6 obstruction covers, in um
# from the slice's south edge. The abstract leaves M6 open over the SRAM row,
# so the top's buses cross the slice there.
proc slice_corridor {} {
  set master [[ord::get_db] findMaster hla_slice]
  set dbu    [[ord::get_db_block] getDefUnits]
  set height [$master getHeight]
  set spans {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M6"} {
      lappend spans [list [$box yMin] [$box yMax]]
    }
  }
  set best {0 0}
  set low 0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y0 y1
    if {$y0 - $low > [lindex $best 1] - [lindex $best 0]} {
      set best [list $low $y0]
    }
    set low [expr {max($low, $y1)}]
  }
  if {$height - $low > [lindex $best 1] - [lindex $best 0]} {
    set best [list $low $height]
  }
  lassign $best y0 y1
  if {$y1 <= $y0} {
    error "corridor.tcl: hla_slice leaves no M6 band open"
  }
  list [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]
}
