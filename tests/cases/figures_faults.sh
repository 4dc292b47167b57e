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

# The slice's gated flops on good input set the bar of the tied gates, just
# under its share. The slice's root gate, ahead of every other gate, is then
# tied open by a TIEHI cell on ENA and by ENA on the supply net, and each
# copy must lose exactly the flops behind the root gate alone. A gate tied
# open behind the root gate loses none, since the root gate still lies on
# their clock path.
expect_pass figures_gated_count \
  env FIGURES_DB="$SLICE_DB" "${figures_env[@]}" FIGURES_UTILIZATION="0 1" \
  $openroad_run scripts/figures.tcl
counts=$(sed -n 's/^hla_slice: .*, \([0-9]*\) flops, \([0-9]*\) gated, 0 of \([0-9]*\) clock gates held open$/\1 \2 \3/p' \
  "$work/figures_gated_count.log")
read -r flops gated gates <<< "${counts:-1 1 1}"
if [ -z "$counts" ]; then
  echo "figures_gated_count    MISSED (no flop counts in its log)"
  missed=$((missed + 1))
fi
gated_bar=$(awk -v f="$flops" -v g="$gated" 'BEGIN { printf "%.6f", (g - 0.5) / f }')
expect_pass figures_gated_control \
  env FIGURES_DB="$SLICE_DB" "${figures_env[@]}" FIGURES_GATED_MIN="$gated_bar" FIGURES_UTILIZATION="0 1" \
  $openroad_run scripts/figures.tcl

cat > "$work/tied_gate.tcl" <<'TCL'
read_db $::env(FAULT_DB)
set block [ord::get_db_block]

proc flops_behind {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr count
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        incr count [flops_behind [$output getNet]]
      }
    }
  }
  return $count
}

proc gate_ahead {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      return 1
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell] && [[$inst findITerm A] getNet] ne "NULL"} {
      return [gate_ahead [[$inst findITerm A] getNet]]
    }
  }
  return 0
}

# the gate with the most flops behind it alone, first level or behind a gate
set chosen ""
set most 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock  [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm GCLK] getNet]
  if {$clock eq "NULL" || $output eq "NULL" || [gate_ahead $clock] != ($::env(FAULT_GATE) eq "behind")} {
    continue
  }
  set count [flops_behind $output]
  if {$count > $most} {
    set most   $count
    set chosen $inst
  }
}
if {$chosen eq ""} {
  error "tied_gate: no $::env(FAULT_GATE) clock gate with flops behind it"
}

set enable [$chosen findITerm ENA]
$enable disconnect
if {$::env(FAULT_TIE) eq "cell"} {
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R] fault_tie]
  set net [odb::dbNet_create $block fault_tie_net]
  [$tie findITerm H] connect $net
} else {
  set net ""
  foreach candidate [$block getNets] {
    if {[$candidate getSigType] eq "POWER"} {
      set net $candidate
      break
    }
  }
  if {$net eq ""} {
    error "tied_gate: no supply net"
  }
}
$enable connect $net
puts "tied_gate: ENA of [$chosen getName] on [$net getName], flops behind it alone $most"
write_db $::env(FAULT_OUT)
TCL

tied_copy() {
  local name=$1
  shift
  if ! env FAULT_DB="$SLICE_DB" FAULT_OUT="$work/$name.odb" "$@" \
       $openroad_run "$work/tied_gate.tcl" > "$work/${name}_edit.log" 2>&1; then
    echo "$(printf '%-22s' "$name") MISSED (the database edit failed)"
    missed=$((missed + 1))
    return 1
  fi
  lost=$(sed -n 's/^tied_gate: .*, flops behind it alone \([0-9]*\)$/\1/p' "$work/${name}_edit.log")
  if [ "${lost:-0}" -eq 0 ]; then
    echo "$(printf '%-22s' "$name") MISSED (no flops behind the tied gate)"
    missed=$((missed + 1))
    return 1
  fi
}

for tie in cell supply; do
  if tied_copy figures_tied_$tie FAULT_GATE=first FAULT_TIE=$tie; then
    expect figures_tied_$tie \
      "^hla_slice: .*, $flops flops, $((gated - lost)) gated, 1 of $gates clock gates held open$" \
      env FIGURES_DB="$work/figures_tied_$tie.odb" "${figures_env[@]}" FIGURES_GATED_MIN="$gated_bar" \
      FIGURES_UTILIZATION="0 1" $openroad_run scripts/figures.tcl
  fi
done

if tied_copy figures_tied_behind FAULT_GATE=behind FAULT_TIE=cell; then
  expect_pass figures_tied_behind \
    env FIGURES_DB="$work/figures_tied_behind.odb" "${figures_env[@]}" FIGURES_GATED_MIN="$gated_bar" \
    FIGURES_UTILIZATION="0 1" $openroad_run scripts/figures.tcl
  if ! grep -q "^hla_slice: .*, $flops flops, $gated gated, 1 of $gates clock gates held open$" \
       "$work/figures_tied_behind.log"; then
    echo "figures_tied_behind    MISSED (the count changed, or the gate was not seen held open)"
    missed=$((missed + 1))
  fi
fi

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
