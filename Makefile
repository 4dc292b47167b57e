# ------------------------------------------------------------------------------
# Makefile: engine build, tests and sign-off
# ------------------------------------------------------------------------------

SHELL              := /bin/bash
export TMPDIR      ?= /tmp

SIGNOFF             = signoff run
SIGNOFF_THREADS    := 6

.PHONY: all ci bench bench-slice mutants early early-slice early-top signoff clean-signoff

all: slice-place top-place

include flow/Makefile.flow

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

early-top: top-synth
	$(SIGNOFF) signoff/hla_top.toml -j $(SIGNOFF_THREADS) --early $(TOP_RESULTS)/1_synth.v

early: early-slice early-top

# ==============================================================================
# Landing checks
# ==============================================================================

ci: bench bench-slice ci-slice early
