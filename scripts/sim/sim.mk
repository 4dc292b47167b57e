# ------------------------------------------------------------------------------
# sim.mk: simulation checks of the engine
# ------------------------------------------------------------------------------

# NETLIST is the top's netlist or database, SLICE_NETLIST the slice's. The
# reset check runs on the RTL alone with NETLIST left empty.
SIM_BUILD          ?= build/sim
NETLIST            ?= $(TOP_RESULTS)/6_final.odb
SLICE_NETLIST      ?= $(SLICE_RESULTS)/6_final.odb

SIM_CHECK           = SIM_BUILD=$(SIM_BUILD) NETLIST=$(NETLIST) SLICE_NETLIST=$(SLICE_NETLIST) tclsh

.PHONY: reset-x mbist-gates power-ratios sram-enables sim-checks sim-faults

reset-x:
	$(SIM_CHECK) scripts/sim/reset_x.tcl

mbist-gates:
	$(SIM_CHECK) scripts/sim/mbist_gates.tcl

power-ratios:
	$(SIM_CHECK) scripts/sim/power_ratios.tcl

sram-enables:
	SIM_BUILD=$(SIM_BUILD) tclsh scripts/sim/sram_enables.tcl

# mbist-gates and power-ratios share one gate-level build, so they run in turn
sim-checks:
	$(MAKE) reset-x
	$(MAKE) sram-enables
	$(MAKE) mbist-gates
	$(MAKE) power-ratios

sim-faults:
	$(SIM_CHECK) tests/cases/sim_faults.tcl
