# ------------------------------------------------------------------------------
# sim.mk: simulation checks of the engine
# ------------------------------------------------------------------------------

# NETLIST is the top's netlist or database, SIM_SLICE_NETLIST the slice's. The
# reset check runs on the RTL alone with NETLIST left empty.
# The slice's netlist has a name of its own here: scripts/figures.mk sets
# SLICE_NETLIST to sign-off's written Verilog, whose net names keep the
# hierarchy's '/', and OpenSTA's SAIF reader stopped on one of them
# (STA-0169 on T19's netlists). From the database those names are made
# flat (sim_common.tcl).
SIM_BUILD          ?= build/sim
NETLIST            ?= $(TOP_RESULTS)/6_final.odb
SIM_SLICE_NETLIST  ?= $(SLICE_RESULTS)/6_final.odb

SIM_CHECK           = SIM_BUILD=$(SIM_BUILD) NETLIST=$(NETLIST) SLICE_NETLIST=$(SIM_SLICE_NETLIST) tclsh

.PHONY: reset-x mbist-gates mbist-faults power-ratios sram-enables sim-checks sim-faults

reset-x:
	$(SIM_CHECK) scripts/sim/reset_x.tcl

mbist-gates:
	$(SIM_CHECK) scripts/sim/mbist_gates.tcl

# One stuck bit in an SRAM of each kind and use: the instance under the top,
# word, bit, stuck value, and the SRAM that MBIST_STATUS must name
MBIST_FAULTS ?= \
  {u_slice2.u_flow_table.g_way[1].u_sram.u_macro   77   40  1  {slice 2 way 1}} \
  {u_slice1.g_bank[2].u_bank.u_sram.u_macro        200  100  0  {slice 1 bank 2}} \
  {u_keystore.g_slice[3].u_sram.u_macro              3  127  1  {key store 3}} \
  {u_export.g_rf[1].u_rf.u_macro                    63    0  0  {export queue 1}}
export MBIST_FAULTS

mbist-faults:
	$(SIM_CHECK) scripts/sim/mbist_faults.tcl

# Budgets in mW by level and contributor. Every contributor of the idle run
# has one; the quarter-load run budgets those that follow the load.
POWER_BUDGET_IDLE ?= \
  top     ungated_clock  0.731 \
  top     gated_clock    0.016 \
  top     hold_buffer    0.352 \
  top     sweeper        0.001 \
  top     counters       0.001 \
  top     other          0.247 \
  top     leakage_L      0.059 \
  top     leakage_R      0.005 \
  top     leakage_SL     0.097 \
  slices  ungated_clock  0.088 \
  slices  gated_clock    0.026 \
  slices  hold_buffer    0.001 \
  slices  other          0.012 \
  slices  leakage_L      0.075 \
  slices  leakage_R      0.007 \
  slices  leakage_SL     0.177
POWER_BUDGET_QUARTER ?= \
  top     gated_clock    0.543 \
  top     hold_buffer    0.416 \
  top     sweeper        0.001 \
  top     counters       0.016 \
  top     other          2.160 \
  slices  gated_clock    0.888 \
  slices  hold_buffer    0.050 \
  slices  other          0.810
export POWER_BUDGET_IDLE POWER_BUDGET_QUARTER

# Parasitics from sign-off's extraction at its power corner, the typical
# one, and the least share of nets that they must cover at each level
POWER_TOP_SPEF      ?= build/signoff/hla_top/parasitics/TT.spef
POWER_SLICE_SPEF    ?= build/signoff/hla_slice/parasitics/TT.spef
POWER_ANNOTATED_PCT ?= 99
export POWER_TOP_SPEF POWER_SLICE_SPEF POWER_ANNOTATED_PCT

power-ratios:
	$(SIM_CHECK) scripts/sim/power_ratios.tcl

sram-enables:
	SIM_BUILD=$(SIM_BUILD) tclsh scripts/sim/sram_enables.tcl

# mbist-gates, mbist-faults and power-ratios share one gate-level build, so
# they run in turn
sim-checks:
	$(MAKE) reset-x
	$(MAKE) sram-enables
	$(MAKE) mbist-gates
	$(MAKE) mbist-faults
	$(MAKE) power-ratios

sim-faults:
	$(SIM_CHECK) tests/cases/sim_faults.tcl

# ==============================================================================
# Scan shift
# ==============================================================================

# SCAN_LEVEL picks hla_slice or hla_top, with that level's netlist and chain
# report. The top's run takes the slices' netlist from SIM_SLICE_NETLIST.
SCAN_LEVEL              ?= hla_slice
SLICE_SCAN_REPORT       ?= $(SLICE_REPORTS)/scan_chains.rpt
TOP_SCAN_REPORT         ?= $(TOP_REPORTS)/scan_chains.rpt
scan_netlist_hla_slice   = $(SIM_SLICE_NETLIST)
scan_netlist_hla_top     = $(NETLIST)
scan_report_hla_slice    = $(SLICE_SCAN_REPORT)
scan_report_hla_top      = $(TOP_SCAN_REPORT)
SCAN_NETLIST            ?= $(scan_netlist_$(SCAN_LEVEL))
SCAN_REPORT             ?= $(scan_report_$(SCAN_LEVEL))

# the planted scan fault of sim-faults reads the slice's report too
export SLICE_SCAN_REPORT

.PHONY: scan-shift

scan-shift:
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_REPORT=$(SCAN_REPORT) $(SIM_CHECK) scripts/sim/scan_shift.tcl
