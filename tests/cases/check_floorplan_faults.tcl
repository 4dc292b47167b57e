# ------------------------------------------------------------------------------
# check_floorplan_faults.tcl: planted faults that the floorplan check must catch
# ------------------------------------------------------------------------------

# Run by the flow's 'make run' on a placed database. Each fault is planted
# in a copy, and scripts/check_floorplan.tcl must fail on that copy with the
# expected message. The database itself is left as it was.

read_db $::env(CHECK_DB)

set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set units   [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set folder  [file join [file dirname $::env(CHECK_DB)] faults]
set results {}
file mkdir $folder

proc check_copy {fault expected {settings {}}} {
  global folder results
  set copy [file join $folder $fault.odb]
  write_db $copy
  set saved [list CHECK_DB $::env(CHECK_DB)]
  foreach {name value} $settings {
    lappend saved $name $::env($name)
  }
  set ::env(CHECK_DB) $copy
  foreach {name value} $settings {
    set ::env($name) $value
  }
  set failed [catch {exec openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>@1} output]
  foreach {name value} $saved {
    set ::env($name) $value
  }
  set caught [expr {$failed && [string match *$expected* $output]}]
  lappend results $fault $caught
  puts [format "%-12s %s" $fault [expr {$caught ? "caught" : "MISSED"}]]
  if {!$caught} {
    puts $output
  }
}

# ==============================================================================
# Faults
# ==============================================================================

# a signal pin moved to the north edge
set bterm [$block findBTerm req_valid]
set bpin  [lindex [$bterm getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set saved [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBPin_destroy $bpin
set north [odb::dbBPin_create $bterm]
set x [expr {[$die xMax] / 2}]
set width [expr {[lindex $saved 3] - [lindex $saved 1]}]
odb::dbBox_create $north $layer $x [expr {[$die yMax] - 2 * $width}] [expr {$x + $width}] [$die yMax]
$north setPlacementStatus PLACED
check_copy pin_side "pin req_valid is not on the east edge"
odb::dbBPin_destroy $north
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$saved
$bpin setPlacementStatus PLACED

# a mirrored SRAM turned so that its pins face its neighbour's back
set turned {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY" && [[$inst getBBox] xMin] > [[$block getCoreArea] xMin]} {
    set turned $inst
    break
  }
}
set location [$turned getLocation]
$turned setPlacementStatus PLACED
$turned setOrient R0
$turned setLocation {*}$location
check_copy orientation "faces"
$turned setOrient MY
$turned setLocation {*}$location
$turned setPlacementStatus FIRM

# a cell moved into an SRAM keep-out
set moved {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    set moved $inst
    break
  }
}
set location [$moved getLocation]
set macro [$turned getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$moved setLocation [expr {[$macro xMax] + $units / 10}] [expr {[$macro yMin] + 20 * $row_height}]
check_copy keep_out "keep-out"
$moved setLocation {*}$location

# a stacked SRAM lowered onto the one below, and shifted off its column
set stacked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] > [[$block getCoreArea] yMin]} {
    set stacked $inst
    break
  }
}
if {$stacked ne ""} {
  set location [$stacked getLocation]
  set base [[$block getCoreArea] yMin]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] == [[$block getCoreArea] yMin] &&
        [$box xMin] == [[$stacked getBBox] xMin]} {
      set base [$box yMax]
    }
  }
  $stacked setPlacementStatus PLACED
  $stacked setLocation [lindex $location 0] $base
  check_copy stack_halo "within the keep-out"
  $stacked setLocation [expr {[lindex $location 0] + [[[lindex [$block getRows] 0] getSite] getWidth]}] [lindex $location 1]
  check_copy stack_column "neither on the south edge"
  $stacked setLocation {*}$location
  $stacked setPlacementStatus FIRM
}

# a scan flop of another kind than the chains use
set flop {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
set master [$flop getMaster]
$flop swapMaster [[ord::get_db] findMaster SDFLx1_ASAP7_75t_L]
check_copy scan_flop "has no scan twin"
$flop swapMaster $master

# a routing layer above the slice's own
check_copy top_layer "setting MAX_ROUTING_LAYER" {MAX_ROUTING_LAYER M7}

# ==============================================================================
# Verdict
# ==============================================================================

set missed 0
foreach {fault caught} $results {
  incr missed [expr {!$caught}]
}
puts "[expr {[llength $results] / 2 - $missed}] passed, $missed failed"
if {$missed} {
  exit 1
}
