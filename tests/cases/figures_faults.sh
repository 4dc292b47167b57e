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
  sed "s|{$reference}|{$other}|g" "$signoff_sdc" > "$work/moved_reference.sdc"
  expect flat_reference "sign-off's top refers to $other" \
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

# a clock slew limit of 10 ps
expect clock_slew_limit "over the SDC's limit" \
  env SLEW_CORNER=SS SIGNOFF_MODE=func SLEW_LIBS="$(cat "$FIGURES_WORK/liberty/SS.list")" \
  SLEW_DB="$SLICE_DB" SLEW_SPEF="$SLICE_PARASITICS/SS.spef" SLEW_SDC=tests/cases/clock_slew_limit.sdc \
  $openroad_run scripts/clock_slew.tcl

# ==============================================================================
# Verdict
# ==============================================================================

if [ $missed -gt 0 ]; then
  echo "FAIL: $missed faults missed"
  exit 1
fi
echo "every fault caught"
