#!/bin/bash
# ------------------------------------------------------------------------------
# faults.sh: bad views that the views checks must refuse
# ------------------------------------------------------------------------------

# Run by 'make views-faults' once 'make views' has written the views. Each
# case must fail with its expected message.
set -u
views=$VIEWS_DIR
work=$views/work/faults
mkdir -p "$work"
check="$VIEWS_PYTHON scripts/views/check.py"
missed=0

expect() {
  local name=$1 message=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then
    echo "$(printf '%-24s' "$name") MISSED (passed)"
    missed=$((missed + 1))
  elif grep -q -- "$message" "$work/$name.log"; then
    echo "$(printf '%-24s' "$name") caught"
  else
    echo "$(printf '%-24s' "$name") MISSED (failed without: $message)"
    missed=$((missed + 1))
  fi
}

changed() {
  if cmp -s "$1" "$2"; then
    echo "$(printf '%-24s' "$3") MISSED (the fault changed nothing)"
    missed=$((missed + 1))
  fi
}

top_lef="--name hla_top --edge west:M4 --edge north:M5 --supply VDD:POWER --supply VSS:GROUND
         --supply-layer M9 --obstruct M1 M2 M3 M4 M5 M6 M7 M8 M9 --pins-clear --netlist $views/hla_top.v"

# ==============================================================================
# Abstract
# ==============================================================================

# an export pin moved 5 um into the die
awk '/^  PIN exp_tdata\[0\]$/ { inside = 1 }
     inside && $1 == "RECT" { $2 += 5; $4 += 5; $0 = "        " $0; inside = 0 }
     { print }' "$views/hla_top.lef" > "$work/off_edge.lef"
changed "$views/hla_top.lef" "$work/off_edge.lef" lef_off_edge
expect lef_off_edge "is off the west edge" $check lef --lef "$work/off_edge.lef" $top_lef

# an ingress pin on M4 at the north edge
awk '/^  PIN ing_tdata\[0\]$/ { inside = 1 }
     inside && $1 == "LAYER" { sub(/M5/, "M4"); inside = 0 }
     { print }' "$views/hla_top.lef" > "$work/wrong_layer.lef"
changed "$views/hla_top.lef" "$work/wrong_layer.lef" lef_wrong_layer
expect lef_wrong_layer "ing_tdata\[0\] on M4" $check lef --lef "$work/wrong_layer.lef" $top_lef

# M4 obstructed over the whole die, pins included
awk '{ print } $1 == "OBS" { print "    LAYER M4 ;"; print "      RECT 0 0 741.042 129.600 ;" }' \
  "$views/hla_top.lef" > "$work/covered.lef"
expect lef_covered_pin "an obstruction on M4 covers pin" $check lef --lef "$work/covered.lef" $top_lef

# a supply layer that the technology lacks
expect abstract_layer "no layer M10 or M7 in the technology" \
  env VIEWS_DB="$SLICE_RESULTS/6_final.odb" VIEWS_OUTPUT="$work/abstract.lef" \
  VIEWS_SUPPLY_LAYER=M10 VIEWS_TOP_LAYER=M7 \
  openroad -no_init -no_splash -threads 1 -exit scripts/views/abstract.tcl

# a port of the netlist without its pin
awk '/^  PIN tdo$/ { skip = 1 } !skip { print } /^  END tdo$/ { skip = 0 }' \
  "$views/hla_top.lef" > "$work/lost_pin.lef"
expect lef_lost_pin "port tdo of the netlist has no pin" $check lef --lef "$work/lost_pin.lef" $top_lef

# ==============================================================================
# GDS
# ==============================================================================

# the top's GDS with an empty slice cell, which the merge must then fill
cat > "$work/empty_slice.py" <<EOF
import klayout.db as db
layout = db.Layout()
layout.read("$views/hla_top.gds")
layout.cell("hla_slice").clear()
layout.write("$work/empty_slice.gds")
EOF
$VIEWS_PYTHON "$work/empty_slice.py"
expect gds_empty_slice "empty cell reference hla_slice" \
  $VIEWS_PYTHON scripts/views/gds.py check --gds "$work/empty_slice.gds" --name hla_top \
  --block hla_slice="$SLICE_RESULTS/6_final.gds" --netlist "$views/hla_top.v" --allow-empty 'fake.*'
$VIEWS_PYTHON scripts/views/gds.py build --top "$work/empty_slice.gds" \
  --block hla_slice="$SLICE_RESULTS/6_final.gds" --output "$work/merged.gds" > "$work/gds_merge.log" 2>&1
if grep -q "merged hla_slice" "$work/gds_merge.log" &&
   $VIEWS_PYTHON scripts/views/gds.py check --gds "$work/merged.gds" --name hla_top \
     --block hla_slice="$SLICE_RESULTS/6_final.gds" --netlist "$views/hla_top.v" \
     --allow-empty 'fake.*' >> "$work/gds_merge.log" 2>&1; then
  echo "gds_merge                restored"
else
  echo "gds_merge                MISSED (the merge did not restore the slice, see $work/gds_merge.log)"
  missed=$((missed + 1))
fi
rm -f "$work/empty_slice.gds" "$work/merged.gds"

# a slice GDS with one more shape than the top's copy of it
cat > "$work/slice_shape.py" <<EOF
import klayout.db as db
layout = db.Layout()
layout.read("$SLICE_RESULTS/6_final.gds")
layout.cell("hla_slice").shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 400, 400))
layout.write("$work/slice_shape.gds")
EOF
$VIEWS_PYTHON "$work/slice_shape.py"
expect gds_block_differs "cell hla_slice differs" \
  $VIEWS_PYTHON scripts/views/gds.py check --gds "$views/hla_top.gds" --name hla_top \
  --block hla_slice="$work/slice_shape.gds" --netlist "$views/hla_top.v" --allow-empty 'fake.*'
rm -f "$work/slice_shape.gds"

# ==============================================================================
# Timing views
# ==============================================================================

slice_liberty="--cell hla_slice --clocks core_clk --supplies VDD VSS --netlist $views/hla_slice.v"

# a view without its clock's earliest insertion
awk '/timing_type : min_clock_tree_path;/ { next } { print }' "$views/hla_slice_SS.lib" > "$work/no_tree.lib"
changed "$views/hla_slice_SS.lib" "$work/no_tree.lib" liberty_no_tree
expect liberty_no_tree "has no positive min_clock_tree_path" \
  $check liberty $slice_liberty --view SS="$work/no_tree.lib"

# the fast view under the slow corner's name
sed 's/^library (hla_slice_FF)/library (hla_slice_SS)/' "$views/hla_slice_FF.lib" > "$work/wrong_corner.lib"
expect liberty_wrong_corner "nom_voltage" \
  $check liberty $slice_liberty --view SS="$work/wrong_corner.lib" --reference SS="$VIEWS_KIT_SEQ_SS"

# corners given fastest first
expect liberty_order "is not later than" \
  $check liberty $slice_liberty --view FF="$views/hla_slice_FF.lib" --view SS="$views/hla_slice_SS.lib"

# an SDC that drives the inputs by the command's own name, out of the
# session's reach
cat > "$work/driver.sdc" <<EOF
source constraints/hla_slice.sdc
views_set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
EOF
expect liberty_driver "the constraints still drive an input" \
  env VIEWS_LEVEL=hla_slice VIEWS_CORNER=SS VIEWS_OUTPUT="$work/driver.lib" \
  VIEWS_LIB_LIST="$VIEWS_LIB_LIST_SS" VIEWS_LIBS="$VIEWS_LIBS_SLICE_SS" \
  VIEWS_DB="$SLICE_RESULTS/6_final.odb" VIEWS_SPEF="$SLICE_SIGNOFF/parasitics/SS.spef" \
  VIEWS_MODE=flow VIEWS_SDC="$work/driver.sdc" VIEWS_VIEW_SDC="$work/driver_view.sdc" \
  openroad -no_init -no_splash -threads 1 -exit scripts/views/liberty.tcl

# the slice's database under the top's name
expect liberty_wrong_database "the database holds hla_slice, not hla_top" \
  env VIEWS_LEVEL=hla_top VIEWS_CORNER=SS VIEWS_OUTPUT="$work/wrong_database.lib" \
  VIEWS_LIB_LIST="$VIEWS_LIB_LIST_SS" VIEWS_LIBS="$VIEWS_LIBS_SLICE_SS" \
  VIEWS_DB="$SLICE_RESULTS/6_final.odb" VIEWS_SPEF="$SLICE_SIGNOFF/parasitics/SS.spef" \
  VIEWS_MODE=flow VIEWS_SDC=constraints/hla_slice.sdc VIEWS_VIEW_SDC="$work/wrong_database.sdc" \
  openroad -no_init -no_splash -threads 1 -exit scripts/views/liberty.tcl

# ==============================================================================
# Mode constraints
# ==============================================================================

# the slice's database under the top's name
expect sdc_wrong_database "the database holds hla_slice, not hla_top" \
  env VIEWS_LEVEL=hla_top VIEWS_MODE=func VIEWS_CORNERS=SS VIEWS_OUTPUT="$work/wrong_database_func.sdc" \
  VIEWS_LIB_LIST_SS="$VIEWS_LIB_LIST_SS" VIEWS_LIBS_SS="$VIEWS_LIBS_SLICE_SS" \
  VIEWS_DB="$SLICE_RESULTS/6_final.odb" VIEWS_SPEF_SS="$SLICE_SIGNOFF/parasitics/SS.spef" \
  VIEWS_SDC=constraints/hla_slice.sdc \
  openroad -no_init -no_splash -threads 1 -exit scripts/views/sdc.tcl

# the top's shift constraints taken for func
expect sdc_wrong_mode "has period 10000" \
  $check sdc --sdc "$views/hla_top_shift.sdc" --mode func --limits signoff/hla_top.limits.toml \
  --case scan_en=0 test_mode=0
expect sdc_wrong_case "case analysis" \
  $check sdc --sdc "$views/hla_top_shift.sdc" --mode shift --limits signoff/hla_top.limits.toml \
  --case scan_en=0 test_mode=0

# constraints that do not state their unit
grep -v '^set_units' "$views/hla_top_func.sdc" > "$work/no_units.sdc"
expect sdc_no_units "declares no time unit" \
  $check sdc --sdc "$work/no_units.sdc" --mode func --limits signoff/hla_top.limits.toml \
  --case scan_en=0 test_mode=0

# ==============================================================================
# Pins, parasitics, netlist and manifest
# ==============================================================================

# the slice's pins, which belong to no interface of the top
expect pins_interface "belongs to no interface" \
  env VIEWS_DB="$SLICE_RESULTS/6_final.odb" VIEWS_OUTPUT="$work/pins.txt" \
  openroad -no_init -no_splash -threads 1 -exit scripts/views/pins.tcl

# the slice's extraction taken for the top's
expect spef_other_design "is of design hla_slice, expected hla_top" \
  $check spef --spef "$views/hla_slice_SS.spef" --design hla_top

# the top's netlist against the slice's sign-off
expect netlist_other_run "differ" cmp "$views/hla_top.v" "$SLICE_SIGNOFF/layout/final.v"

# an expected view missing, and one empty
expect manifest_missing "hla_top_XX.lib is missing" \
  $check manifest --root "$views" --output "$work/MANIFEST.txt" --expect hla_top.lef hla_top_XX.lib
mkdir -p "$work/root"
: > "$work/root/hla_top.lef"
expect manifest_empty "hla_top.lef is empty" \
  $check manifest --root "$work/root" --output "$work/root/MANIFEST.txt" --expect hla_top.lef

echo "faults missed: $missed"
[ $missed -eq 0 ]
