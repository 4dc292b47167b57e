# ------------------------------------------------------------------------------
# synth.tcl: Yosys synthesis with inferred clock gates
# ------------------------------------------------------------------------------

# The preamble gives lib_args, lib_dont_use_args and abc_args.
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

hierarchy -check -top $::env(DESIGN_NAME)

# ==============================================================================
# Generic synthesis
# ==============================================================================

# Listed modules keep their hierarchy, so that their cells keep the instance
# path in their names for placement regions. All else is flattened.
foreach module [env_var_or_empty SYNTH_KEEP_MODULES] {
  setattr -mod -set keep_hierarchy 1 $module
}

set synth_args [env_var_or_empty SYNTH_ARGS]
synth -top $::env(DESIGN_NAME) -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

# adders
if {[env_var_exists_and_non_empty ADDER_MAP_FILE]} {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

# latches
if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}

# ==============================================================================
# Clock gates and flops
# ==============================================================================

# Resets folded into enables, so that flops with both are gated too. The
# merge gives each register one enable net, which clockgate needs.
techmap -map $::env(SYNTH_RESET_MAP)
techmap
opt_merge
opt_clean

# Each group of flops that shares a clock and an enable gets one gate. Its
# scan enable is tied low here and taken over when the chains are built.
lassign $::env(CLOCKGATE_CELL) gate_cell gate_enable gate_clock gate_output gate_test
clockgate -pos $gate_cell $gate_enable:$gate_clock:$gate_output \
  -tie_lo $gate_test -min_net_size $::env(CLOCKGATE_MIN_FLOPS)

dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# ==============================================================================
# Mapping
# ==============================================================================

setundef -zero
abc {*}$abc_args

splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ==============================================================================
# Reports and netlist
# ==============================================================================

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
