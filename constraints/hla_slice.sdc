# ------------------------------------------------------------------------------
# hla_slice.sdc: flow slice constraints for every mode
# ------------------------------------------------------------------------------

set_units -time ps -capacitance fF

# The flow reads this file with no mode set: func timing with scan_en and
# test_mode left free, so that shift paths are timed and get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func mbist shift}} {
  error "hla_slice.sdc: unknown mode $mode"
}

# ==============================================================================
# core_clk
# ==============================================================================

if {$mode eq "shift"} {
  set period 10000.0
} else {
  set period 943.0
}

create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 28.0 [get_clocks core_clk]
set_clock_uncertainty -hold  8.0  [get_clocks core_clk]

# Every pin of the tree, the root and clock gates and the SRAM clocks among
# them, is held to the 60 ps that sign-off sets at the registers' clock pins,
# as in the top's SDC.
set_max_transition 60.0 -clock_path [get_clocks core_clk]

# ==============================================================================
# Test controls
# ==============================================================================

# scan_en and test_mode are static in func and mbist. They are held there by
# case analysis, so that no shift or bypass path is timed at 943 ps.
if {$mode in {func mbist}} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# ==============================================================================
# Derates
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate.
foreach macro {fakeram_256x128 fakeram7_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ==============================================================================
# Ports of core_clk
# ==============================================================================

# Each side of a transfer with the top gets 40% of the period inside the
# slice, so the top's share appears here as 60% of external delay. Delays
# count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

set outside      [at_mean_arrival core_clk]
set input_max    [expr {0.6 * $period}]
set output_max   [expr {0.6 * $period}]
set input_min    0.0
set output_min   0.0
set output_load  5.0

set_load $output_load [all_outputs]

# Every input, the clock too, is driven as by the top's repeaters. Timing
# views are written without it, since write_timing_model would count the
# driver into every arc and the top counts its own.
if {![info exists ::env(VIEW_SDC)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Hold is closed inside the slice for any arrival after its mean clock edge.
# The top's clock-to-Q (28 ps at FF) covers its 30 ps skew budget.

# requests and wake
set request_inputs [get_ports {wake req_*}]
set_input_delay {*}$outside -max $input_max $request_inputs
set_input_delay {*}$outside -min $input_min $request_inputs

# responses
set response_inputs  [get_ports rsp_*  -filter "direction == input"]
set response_outputs [get_ports rsp_*  -filter "direction == output"]
set_input_delay  {*}$outside -max $input_max  $response_inputs
set_input_delay  {*}$outside -min $input_min  $response_inputs
set_output_delay {*}$outside -max $output_max $response_outputs
set_output_delay {*}$outside -min $output_min $response_outputs

# reset, configuration and BIST
set control_inputs  [get_ports {rst_n cfg_* bist_*} -filter "direction == input"]
set control_outputs [get_ports bist_* -filter "direction == output"]
set_input_delay  {*}$outside -max $input_max  $control_inputs
set_input_delay  {*}$outside -min $input_min  $control_inputs
set_output_delay {*}$outside -max $output_max $control_outputs
set_output_delay {*}$outside -min $output_min $control_outputs

# scan chains
set_input_delay  {*}$outside -max $input_max  [get_ports scan_in*]
set_input_delay  {*}$outside -min $input_min  [get_ports scan_in*]
set_output_delay {*}$outside -max $output_max [get_ports scan_out*]
set_output_delay {*}$outside -min $output_min [get_ports scan_out*]

# ==============================================================================
# Ports of the shift clock
# ==============================================================================

# scan_en and test_mode only switch while shifting at 10 ns, and reach every
# flop and gate through buffer trees, not registers.
set test_inputs [get_ports {scan_en test_mode}]
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max $input_max $test_inputs
  set_input_delay {*}$outside -min $input_min $test_inputs
}

# In the flow they are timed as in shift. Ten core_clk cycles (9.43 ns) stand
# for one 10 ns shift cycle, so the trees are built to the shift budget.
if {$mode eq "flow"} {
  set shift_input_max [expr {0.6 * 10000.0}]
  set_input_delay {*}$outside -max $shift_input_max $test_inputs
  set_input_delay {*}$outside -min $input_min       $test_inputs
  set_multicycle_path -setup 10 -from $test_inputs
  set_multicycle_path -hold  9  -from $test_inputs
}
