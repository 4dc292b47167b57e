#!/bin/bash
# ------------------------------------------------------------------------------
# figures_faults.sh: bad inputs that the figure scripts must refuse
# ------------------------------------------------------------------------------

# Run by 'make figures-faults' from the project's root, after the Liberty
# lists are written. Each case must fail with its expected message.
set -u
work=$FIGURES_WORK/faults
mkdir -p "$work"
openroad_run="openroad -no_init -no_splash -threads 1 -exit"
missed=0

# A name as a basic regular expression that matches only itself.
literal() {
  printf '%s' "$1" | sed 's/[][\.*^$]/\\&/g'
}

# A control run on good input must pass, or the faults prove nothing.
expect_pass() {
  local name=$1
  shift
  if "$@" > "$work/$name.log" 2>&1; then
    echo "$(printf '%-22s' "$name") passed (control)"
  else
    echo "$(printf '%-22s' "$name") MISSED (control failed)"
    missed=$((missed + 1))
  fi
}

expect() {
  local name=$1 message=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then
    echo "$(printf '%-22s' "$name") MISSED (passed)"
    missed=$((missed + 1))
  elif grep -q -- "$message" "$work/$name.log"; then
    echo "$(printf '%-22s' "$name") caught"
  else
    echo "$(printf '%-22s' "$name") MISSED (failed without: $message)"
    missed=$((missed + 1))
  fi
}

# ==============================================================================
# Flat timing
# ==============================================================================

# a slice SPEF that lost the parasitics of one internal net: the first net
# with an instance pin as a load (sign-off's SPEF names nets by a name map,
# *D_NET *1, so the net is picked by its connections, not its name)
awk 'function flush() { if (block != "" && (done || !loaded)) printf "%s", block;
                         else if (block != "") done = 1; block = ""; loaded = 0 }
     /^\*D_NET/ { flush(); inside = 1 }
     inside { block = block $0 "\n"; if ($1 == "*I" && $3 == "I") loaded = 1
              if ($1 == "*END") { flush(); inside = 0 }; next }
     { print }
     END { flush() }' "$SLICE_PARASITICS/SS.spef" > "$work/slice_lost_net.spef"
if cmp -s "$SLICE_PARASITICS/SS.spef" "$work/slice_lost_net.spef"; then
  echo "flat_lost_net          MISSED (no net was removed from the SPEF)"
  missed=$((missed + 1))
fi
expect flat_lost_net "loaded drivers without parasitics" \
  env FLAT_CORNER=SS SIGNOFF_MODE=func FLAT_LIBS="$(cat "$FIGURES_WORK/liberty/SS.list")" \
  FLAT_TOP_NETLIST="$TOP_NETLIST" FLAT_SLICE_NETLIST="$SLICE_NETLIST" \
  FLAT_TOP_SPEF="$TOP_PARASITICS/SS.spef" FLAT_SLICE_SPEF="$work/slice_lost_net.spef" \
  FLAT_SDC=constraints/hla_top.sdc FLAT_IDEAL_CLOCKS="$FLAT_IDEAL_CLOCKS" FLAT_PORT_SKEW_MAX=30 \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl

# a port skew bar of 1 ps, which no slice's port registers meet
expect flat_port_skew "bar 1.0 FAIL" \
  env FLAT_CORNER=SS SIGNOFF_MODE=func FLAT_LIBS="$(cat "$FIGURES_WORK/liberty/SS.list")" \
  FLAT_TOP_NETLIST="$TOP_NETLIST" FLAT_SLICE_NETLIST="$SLICE_NETLIST" \
  FLAT_TOP_SPEF="$TOP_PARASITICS/SS.spef" FLAT_SLICE_SPEF="$SLICE_PARASITICS/SS.spef" \
  FLAT_SDC=constraints/hla_top.sdc FLAT_IDEAL_CLOCKS=0 FLAT_PORT_SKEW_MAX=1 \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl

# a copy of the top's SDC whose port delays name the clock alone, without
# the clock-arrival procedures, so that no reference can be checked
sed 's|^source /opt/signoff/sdc.tcl$|proc at_mean_arrival {clock} { return [list -clock $clock] }|' \
  constraints/hla_top.sdc > "$work/top_no_arrival.sdc"
if cmp -s constraints/hla_top.sdc "$work/top_no_arrival.sdc"; then
  echo "flat_no_arrival        MISSED (the SDC copy is unchanged)"
  missed=$((missed + 1))
fi
expect flat_no_arrival "sourced no clock-arrival procedures" \
  env FLAT_CORNER=SS SIGNOFF_MODE=func FLAT_LIBS="$(cat "$FIGURES_WORK/liberty/SS.list")" \
  FLAT_TOP_NETLIST="$TOP_NETLIST" FLAT_SLICE_NETLIST="$SLICE_NETLIST" \
  FLAT_TOP_SPEF="$TOP_PARASITICS/SS.spef" FLAT_SLICE_SPEF="$SLICE_PARASITICS/SS.spef" \
  FLAT_SDC="$work/top_no_arrival.sdc" FLAT_IDEAL_CLOCKS=0 FLAT_PORT_SKEW_MAX=1000 \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl

# sign-off's constraints as read at the top, with core_clk's reference moved
# to another register, as a flat run counting from every register would pick
signoff_sdc=$TOP_SIGNOFF/timing/func/SS/effective.sdc
reference=$(grep -o -m1 -- '-clock \[get_clocks {core_clk}\].*-reference_pin \[get_pins {[^}]*}\]' "$signoff_sdc" \
  | sed 's/.*get_pins {\([^}]*\)}.*/\1/')
other=$(grep -o -m1 -- '-reference_pin \[get_pins {[^}]*}\]' "$signoff_sdc" | grep -v -F -- "$reference" \
  | sed 's/.*get_pins {\([^}]*\)}.*/\1/')
if [ -z "$reference" ] || [ -z "$other" ]; then
  echo "flat_reference         MISSED (no reference pins in $signoff_sdc)"
  missed=$((missed + 1))
else
  pattern=$(literal "$reference" | sed 's/|/\\|/g')
  replacement=$(printf '%s' "$other" | sed 's/[\&|]/\\&/g')
  sed "s|{$pattern}|{$replacement}|g" "$signoff_sdc" > "$work/moved_reference.sdc"
  if ! grep -q -F -- "{$reference}" "$signoff_sdc" || grep -q -F -- "{$reference}" "$work/moved_reference.sdc"; then
    echo "flat_reference         MISSED (the reference was not moved in the SDC copy)"
    missed=$((missed + 1))
  fi
  expect flat_reference "$(literal "sign-off's top refers to $other")" \
    env FLAT_CORNER=SS SIGNOFF_MODE=func FLAT_LIBS="$(cat "$FIGURES_WORK/liberty/SS.list")" \
    FLAT_TOP_NETLIST="$TOP_NETLIST" FLAT_SLICE_NETLIST="$SLICE_NETLIST" \
    FLAT_TOP_SPEF="$TOP_PARASITICS/SS.spef" FLAT_SLICE_SPEF="$SLICE_PARASITICS/SS.spef" \
    FLAT_SDC=constraints/hla_top.sdc FLAT_SIGNOFF_SDC="$work/moved_reference.sdc" \
    FLAT_IDEAL_CLOCKS=0 FLAT_PORT_SKEW_MAX=1000 \
    sta -no_init -no_splash -exit scripts/flat_timing.tcl
fi

# ==============================================================================
# Layout figures
# ==============================================================================

figures_env=(FIGURES_SLVT_MAX=0.32 FIGURES_GATED_MIN=0.90)

# an SLVT bar that the slice cannot meet
expect figures_bar "miss their bars" \
  env FIGURES_DB="$SLICE_DB" "${figures_env[@]}" FIGURES_SLVT_MAX=0.05 FIGURES_UTILIZATION="0 1" \
  $openroad_run scripts/figures.tcl

# a block database whose block the level does not place
expect figures_block "is not placed" \
  env FIGURES_DB="$SLICE_DB" FIGURES_BLOCK_DBS="$SLICE_DB" "${figures_env[@]}" \
  FIGURES_UTILIZATION="0 1" FIGURES_DIE_UTILIZATION="0 1" \
  $openroad_run scripts/figures.tcl

# a slice utilization bar above what the slice reaches
expect figures_slice_util "^utilization  *hla_slice .* FAIL" \
  env FIGURES_DB="$SLICE_DB" "${figures_env[@]}" FIGURES_UTILIZATION="0.90 0.95" \
  $openroad_run scripts/figures.tcl

# the top's own utilization and the die's under the make's bars, which the
# T20 outline misses, then bars that its figures meet
expect figures_top_util "^utilization  *hla_top .* FAIL" \
  env FIGURES_DB="$TOP_DB" FIGURES_BLOCK_DBS="$SLICE_DB" "${figures_env[@]}" \
  FIGURES_UTILIZATION="0.10 0.20" FIGURES_DIE_UTILIZATION="$FIGURES_DIE_UTILIZATION" \
  $openroad_run scripts/figures.tcl
expect figures_die_util "^die utilization  *hla_top .* FAIL" \
  env FIGURES_DB="$TOP_DB" FIGURES_BLOCK_DBS="$SLICE_DB" "${figures_env[@]}" \
  FIGURES_UTILIZATION="0 1" FIGURES_DIE_UTILIZATION="0.10 0.20" \
  $openroad_run scripts/figures.tcl
expect_pass figures_util_control \
  env FIGURES_DB="$TOP_DB" FIGURES_BLOCK_DBS="$SLICE_DB" "${figures_env[@]}" \
  FIGURES_UTILIZATION="0 1" FIGURES_DIE_UTILIZATION="0 1" \
  $openroad_run scripts/figures.tcl

# a bar that is not a pair of fractions
expect figures_util_bar "not a low and a high fraction" \
  env FIGURES_DB="$SLICE_DB" "${figures_env[@]}" FIGURES_UTILIZATION="0.58" \
  $openroad_run scripts/figures.tcl

# ==============================================================================
# Clock slew
# ==============================================================================

slew_run() {
  env SLEW_CORNER=SS SIGNOFF_MODE=func SLEW_LIBS="$(cat "$FIGURES_WORK/liberty/SS.list")" \
    SLEW_SDC=constraints/hla_slice.sdc SLEW_WORST_PINS=3 "$@" \
    $openroad_run scripts/clock_slew.tcl
}

# The slice's worst clock slew on good input, read with a bar that it
# meets, sets the bar of the planted faults.
expect_pass clock_slew_control slew_run SLEW_DB="$SLICE_DB" SLEW_SPEF="$SLICE_PARASITICS/SS.spef" SLEW_MAX_PS=1000
worst=$(awk '$1 == "clock" && $2 == "slew" && $9 == "worst" { if ($10 > w) w = $10 } END { print w + 0 }' \
  "$work/clock_slew_control.log")
if [ "$worst" = 0 ]; then
  echo "clock_slew_control     MISSED (no worst slew in its log)"
  missed=$((missed + 1))
  worst=100
fi
bar=$(awk -v w="$worst" 'BEGIN { printf "%.1f", w + 10 }')
under=$(awk -v w="$worst" 'BEGIN { printf "%.1f", w - 1 }')
over_bar() {
  printf 'bar %5.1f ps (%s)  over  *[1-9][0-9]*  FAIL' "$1" "$2"
}

# a bar 1 ps under the measured worst
expect clock_slew_bar "$(over_bar "$under" make)" \
  slew_run SLEW_DB="$SLICE_DB" SLEW_SPEF="$SLICE_PARASITICS/SS.spef" SLEW_MAX_PS="$under"

# the slice's most loaded clock buffer swapped for the weak hold buffer
# HB1xp67, against a bar 10 ps over the good input's worst
cat > "$work/weak_clock_buffer.tcl" <<'TCL'
read_db $::env(FAULT_DB)
set chosen ""
set most 0
foreach inst [[ord::get_db_block] getInsts] {
  set output [$inst findITerm Y]
  if {![string match clkbuf_* [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set loads [llength [[$output getNet] getITerms]]
  if {$loads > $most} {
    set most $loads
    set chosen $inst
  }
}
if {$chosen eq ""} {
  error "weak_clock_buffer: no clock buffer found"
}
$chosen swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
puts "weak_clock_buffer: [$chosen getName] swapped for HB1xp67_ASAP7_75t_R, [expr {$most - 1}] loads"
write_db $::env(FAULT_OUT)
TCL
if ! env FAULT_DB="$SLICE_DB" FAULT_OUT="$work/weak_clock_buffer.odb" \
     $openroad_run "$work/weak_clock_buffer.tcl" > "$work/weak_clock_buffer_edit.log" 2>&1; then
  echo "clock_slew_weak_buffer MISSED (the database edit failed)"
  missed=$((missed + 1))
fi
expect clock_slew_weak_buffer "$(over_bar "$bar" make)" \
  slew_run SLEW_DB="$work/weak_clock_buffer.odb" SLEW_SPEF="$SLICE_PARASITICS/SS.spef" SLEW_MAX_PS="$bar"

# an SDC that sets a clock slew limit of 10 ps, under the make's bar
expect clock_slew_limit "$(over_bar 10 SDC)" \
  slew_run SLEW_DB="$SLICE_DB" SLEW_SPEF="$SLICE_PARASITICS/SS.spef" SLEW_MAX_PS=1000 \
  SLEW_SDC=tests/cases/clock_slew_limit.sdc

# a slice SPEF that lost the parasitics of one clock net: the first net with
# a clock pin as a load
awk 'function flush() { if (block != "" && (done || !loaded)) printf "%s", block;
                         else if (block != "") done = 1; block = ""; loaded = 0 }
     /^\*D_NET/ { flush(); inside = 1 }
     inside { block = block $0 "\n"; if ($1 == "*I" && $2 ~ /:CLK$/ && $3 == "I") loaded = 1
              if ($1 == "*END") { flush(); inside = 0 }; next }
     { print }
     END { flush() }' "$SLICE_PARASITICS/SS.spef" > "$work/slice_lost_clock_net.spef"
if cmp -s "$SLICE_PARASITICS/SS.spef" "$work/slice_lost_clock_net.spef"; then
  echo "clock_slew_lost_net    MISSED (no clock net was removed from the SPEF)"
  missed=$((missed + 1))
fi
expect clock_slew_lost_net "clock tree nets without parasitics" \
  slew_run SLEW_DB="$SLICE_DB" SLEW_SPEF="$work/slice_lost_clock_net.spef" SLEW_MAX_PS=1000

# ==============================================================================
# Verdict
# ==============================================================================

if [ $missed -gt 0 ]; then
  echo "FAIL: $missed faults missed"
  exit 1
fi
echo "every fault caught"
