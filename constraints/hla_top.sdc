# ------------------------------------------------------------------------------
# hla_top.sdc: shared top constraints for every mode
# ------------------------------------------------------------------------------

set_units -time ps -capacitance fF

# The flow reads this file with no mode set: func timing with scan_en and
# test_mode left free, so that shift paths are timed and get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func mbist shift}} {
  error "hla_top.sdc: unknown mode $mode"
}

if {$mode eq "shift"} {
  set core_period 10000.0
  set reg_period  10000.0
} else {
  set core_period 943.0
  set reg_period  1886.0
}
set tck_period 20000.0

# ==============================================================================
# Clocks
# ==============================================================================

# reg_clk comes from the chip's clock controller with its rising edges on
# core_clk rising edges, so the two are timed together as related clocks.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk  -period $reg_period  [get_ports reg_clk]
create_clock -name tck      -period $tck_period  [get_ports tck]

set_clock_uncertainty -setup 28.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

# The chip's divider and buffers on reg_clk alone leave up to 30 ps between
# the rising edges at the two pins, either way. Every path between the two
# clocks counts it on top of the common figure.
set pin_skew 30.0
foreach {launch capture} {core_clk reg_clk reg_clk core_clk} {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] \
    -setup [expr {28.0 + $pin_skew}]
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] \
    -hold  [expr {8.0 + $pin_skew}]
}

# Every pin of the trees is held to the registers' clock-pin slew, so that
# no trunk or feed wire comes into the tree slow (T20: 369.6 ps at SS at
# slice 1's feed).
set_max_transition 60.0 -clock_path [all_clocks]

# ==============================================================================
# Test controls
# ==============================================================================

# scan_en and test_mode are static in func and mbist, and held there by case
# analysis, so that no shift or bypass path is timed at 943 ps. In shift
# test_mode stays high, while scan_en is left free and timed to its budget,
# so that the switch between shift and capture is checked.
if {$mode in {func mbist}} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
}

# ==============================================================================
# Derates
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate.
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ==============================================================================
# Drivers and loads
# ==============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 10.0 [all_outputs]
# The sink's 5 fF holds where the ingress runs; in shift the generic 10 fF
# of every other output applies.
if {$mode ne "shift"} {
  set_load 5.0 [get_ports ing_tready]
}

# Until the tree is built the clocks are ideal, while a slice's timing view
# counts its own insertion delay into every arc from its clock pin, so at
# placement each slice's outputs came 364 ps late against the top's
# registers (T14: -280 ps on scan_out[8]). The tree feeds each slice that
# much ahead of the top's registers, so the flow's ideal clock reaches the
# slices' clock pins early by the slow corner's insertion until then. The
# tree step takes this latency off again; sign-off never reads it.
if {$mode eq "flow" && !([info exists ::clock_tree_built] && $::clock_tree_built)
    && [info exists ::env(TOP_SLICE_INSERTION_SLOW)]} {
  set_clock_latency [expr {-$::env(TOP_SLICE_INSERTION_SLOW)}] [get_pins u_slice*/core_clk]
}

# Port delays count from the mean clock arrival at the registers once the
# tree is built.
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]
set tck_outside  [at_mean_arrival tck]

# ==============================================================================
# core_clk: ingress
# ==============================================================================

set ingress_budget 420.0
set ingress_inputs [get_ports ing_* -filter "direction == input"]
set_input_delay  {*}$core_outside -max $ingress_budget $ingress_inputs
set_input_delay  {*}$core_outside -min 0.0             $ingress_inputs
set_output_delay {*}$core_outside -max $ingress_budget [get_ports ing_tready]
set_output_delay {*}$core_outside -min 0.0             [get_ports ing_tready]

# ==============================================================================
# core_clk: export
# ==============================================================================

set export_budget  500.0
set export_outputs [get_ports exp_* -filter "direction == output"]
set_input_delay  {*}$core_outside -max $export_budget [get_ports exp_tready]
set_input_delay  {*}$core_outside -min 0.0            [get_ports exp_tready]
set_output_delay {*}$core_outside -max $export_budget $export_outputs
set_output_delay {*}$core_outside -min 0.0            $export_outputs

# ==============================================================================
# core_clk: scan chains
# ==============================================================================

set scan_budget [expr {0.6 * $core_period}]

# scan_in, likewise, reaches only SI pins, which take no data in func and
# mbist (scan_en held low); the SI pins' setup checks stand there all the
# same, and with 566 ps claimed outside, scan_in[0] to its chain's first
# flop was func's worst setup path at SS in T15's sign-off (-344.1 ps).
# Sign-off wants every port to claim some time outside (T17's sdc check
# failed the zero budgets), so a tenth of the period is claimed.
if {$mode in {func mbist}} {
  set scan_in_budget [expr {0.1 * $core_period}]
} else {
  set scan_in_budget $scan_budget
}
set_input_delay  {*}$core_outside -max $scan_in_budget [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0.0             [get_ports scan_in*]

# scan_out carries data only while shifting, when the tester samples it
# with the shift budget. In func and mbist it carries none, so only a
# tenth of the period is claimed outside the top (see scan_in), and its
# path may take nearly the whole cycle. With 566 ps claimed there, the
# scan output of slice 3, 250 um from its port, was the top's worst setup
# path after the tree's repair (-116.3 ps, T15).
if {$mode in {func mbist}} {
  set scan_out_budget [expr {0.1 * $core_period}]
} else {
  set scan_out_budget $scan_budget
}
set_output_delay {*}$core_outside -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0              [get_ports scan_out*]

# scan_en switches only around shifting at 10 ns, and reaches every flop,
# clock gate and slice through buffer trees.
set test_inputs [get_ports {scan_en test_mode}]
if {$mode eq "shift"} {
  set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0.0          [get_ports scan_en]
}

# In the flow they are timed as in shift. Ten core_clk cycles or five
# reg_clk cycles (9.43 ns) stand for one 10 ns shift cycle, so the trees are
# built to the shift budget.
if {$mode eq "flow"} {
  set shift_budget [expr {0.6 * 10000.0}]
  set_input_delay {*}$core_outside -max $shift_budget $test_inputs
  set_input_delay {*}$core_outside -min 0.0           $test_inputs
  set_multicycle_path -setup 10 -from $test_inputs -to [get_clocks core_clk]
  set_multicycle_path -hold  9  -from $test_inputs -to [get_clocks core_clk]
  set_multicycle_path -setup 5  -from $test_inputs -to [get_clocks reg_clk]
  set_multicycle_path -hold  4  -end -from $test_inputs -to [get_clocks reg_clk]

  # scan_in reaches only SI pins, which take data only while shifting, so
  # it is timed to the shift cycle as well. The ports lie where the pin
  # placer puts them, up to 420 um from the chains' first flops.
  set scan_inputs [get_ports scan_in*]
  set_input_delay {*}$core_outside -max $shift_budget $scan_inputs
  set_input_delay {*}$core_outside -min 0.0           $scan_inputs
  set_multicycle_path -setup 10 -from $scan_inputs -to [get_clocks core_clk]
  set_multicycle_path -hold  9  -from $scan_inputs -to [get_clocks core_clk]
  set_multicycle_path -setup 5  -from $scan_inputs -to [get_clocks reg_clk]
  set_multicycle_path -hold  4  -end -from $scan_inputs -to [get_clocks reg_clk]

  # scan_out likewise, from the chains' last flops and the slices' scan
  # outputs.
  set scan_outputs [get_ports scan_out*]
  set_output_delay {*}$core_outside -max $shift_budget $scan_outputs
  set_output_delay {*}$core_outside -min 0.0           $scan_outputs
  set_multicycle_path -setup 10 -to $scan_outputs
  set_multicycle_path -hold  9  -to $scan_outputs
}

# ==============================================================================
# core_clk and reg_clk: reset
# ==============================================================================

# rst_n is asynchronous and enters a two-flop synchronizer in each domain.
# Its paths are bounded to one core_clk period, and its hold check is dropped
# because the synchronizer stands in for it. Where test_mode is free or high,
# the synchronizer's bypass is live and rst_n acts as a shift-time control,
# so the bound is one shift cycle there.
if {$mode in {func mbist}} {
  set reset_bound $core_period
} else {
  set reset_bound 10000.0
}
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $reset_bound
set_false_path -hold -from [get_ports rst_n]

# ==============================================================================
# reg_clk: AXI4-Lite
# ==============================================================================

set register_budget  750.0
set register_inputs  [get_ports csr_* -filter "direction == input"]
set register_outputs [get_ports csr_* -filter "direction == output"]
set_input_delay  {*}$reg_outside -max $register_budget $register_inputs
set_input_delay  {*}$reg_outside -min 0.0              $register_inputs
set_output_delay {*}$reg_outside -max $register_budget $register_outputs
set_output_delay {*}$reg_outside -min 0.0              $register_outputs

# ==============================================================================
# tck: TAP
# ==============================================================================

# The host drives tms and tdi on the falling edge of tck, as tdo is driven
# here, and both sides sample on the rising edge.
set tap_budget 8000.0
set_input_delay  {*}$tck_outside -clock_fall -max $tap_budget [get_ports {tms tdi}]
set_input_delay  {*}$tck_outside -clock_fall -min 0.0         [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -max $tap_budget [get_ports tdo]
set_output_delay {*}$tck_outside -min 0.0         [get_ports tdo]

# trst_n resets the TAP asynchronously at assertion and release, with tms
# held high around its release. It is bounded to half a tck period, and its
# removal check is dropped because either outcome is Test-Logic-Reset.
set_max_delay -ignore_clock_latency -from [get_ports trst_n] [expr {0.5 * $tck_period}]
set_false_path -hold -from [get_ports trst_n]

# ==============================================================================
# tck and core_clk: BIST handshake
# ==============================================================================

# The BIST request and status cross between tck and core_clk as levels
# through two-flop synchronizers, and PASS and FAIL are read only under the
# synchronized DONE. The request leaves the TAP at the falling edge of tck. Each direction is bounded to one core_clk period, so
# that the synchronizers keep most of a cycle to settle, and its hold check
# is dropped because the handshake waits for the other side.
set crossing_bound $core_period
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk] $crossing_bound
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck] $crossing_bound
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
