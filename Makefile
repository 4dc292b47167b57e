# ------------------------------------------------------------------------------
# Makefile: engine build, tests and sign-off
# ------------------------------------------------------------------------------

SHELL              := /bin/bash
export TMPDIR      ?= /tmp

SIGNOFF             = signoff run
SIGNOFF_THREADS    := 6

.PHONY: all ci bench bench-slice mutants early early-slice early-top early-top-netlist signoff

all: slice-abstract top-final

include flow/Makefile.flow
include scripts/figures.mk
include scripts/sim/sim.mk

# ==============================================================================
# Function
# ==============================================================================

# Each partial run writes to a folder of its own, since a run empties it.
bench:
	$(SIGNOFF) signoff/hla_top.toml -j $(SIGNOFF_THREADS) --only lock,design,bench \
	  --out build/signoff/hla_top.bench

bench-slice:
	$(SIGNOFF) signoff/hla_slice.toml -j $(SIGNOFF_THREADS) --only lock,design,bench \
	  --out build/signoff/hla_slice.bench

mutants:
	$(SIGNOFF) signoff/hla_top.toml -j $(SIGNOFF_THREADS) --only mutants \
	  --out build/signoff/hla_top.mutants

# ==============================================================================
# Constraints before routing
# ==============================================================================

early-slice: slice-place
	$(SIGNOFF) signoff/hla_slice.toml -j $(SIGNOFF_THREADS) --early $(SLICE_RESULTS)/3_place.odb

# Landing checks have no slice views yet, so the top is synthesized with the
# slice as a black box of its RTL ports, in a variant of its own.
TOP_EARLY_RESULTS   = build/flow/hla_top/results/asap7/hla_top/early

early-top:
	$(MAKE) early-top-netlist TOP_VARIANT=early TOP_SLICE_LEF= TOP_SLICE_LIB_SLOW= TOP_SLICE_LIB_FAST= \
	  TOP_RTL="$(TOP_RTL) rtl/common/hla_sram_128x64.sv $(sort $(wildcard rtl/slice/*.sv))" \
	  ADDITIONAL_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
	  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
	  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" \
	  SYNTH_BLACKBOXES=hla_slice
	$(SIGNOFF) signoff/hla_top.toml -j $(SIGNOFF_THREADS) --early $(TOP_EARLY_RESULTS)/hla_top_early.v

# read_slang gives a black box its generate loop's variable as a parameter,
# which OpenSTA cannot read, so the override is dropped from the instances.
early-top-netlist:
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	perl -0pe 's/hla_slice\s*#\(\s*\.h\([^)]*\)\s*\)/hla_slice/g' \
	  $(TOP_RESULTS)/1_2_yosys.v > $(TOP_RESULTS)/hla_top_early.v

early: early-slice early-top

# ==============================================================================
# Landing checks
# ==============================================================================

ci: bench bench-slice mutants ci-slice early

# ==============================================================================
# Sign-off
# ==============================================================================

# Both levels to GDS, the whole sign-off run of each, then the project's own
# checks on the final netlists. Every step runs, and the target fails at the
# end if any failed.
SIGNOFF_STEPS = \
  "$(SIGNOFF) signoff/hla_slice.toml -j $(SIGNOFF_THREADS) --out build/signoff/hla_slice" \
  "$(SIGNOFF) signoff/hla_top.toml -j $(SIGNOFF_THREADS) --out build/signoff/hla_top" \
  "$(MAKE) scan-shift SCAN_LEVEL=hla_slice" \
  "$(MAKE) scan-shift SCAN_LEVEL=hla_top" \
  "$(MAKE) sim-checks" \
  "$(MAKE) flat-timing" \
  "$(MAKE) figures"

signoff: slice-abstract top-final
	failed=0; for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; bash -c "$$step" || { echo "FAILED: $$step"; failed=1; }; \
	done; exit $$failed

include scripts/views.mk
