# ------------------------------------------------------------------------------
# figures.mk: flat timing and layout figures of both levels
# ------------------------------------------------------------------------------

# Included by the Makefile after flow/Makefile.flow, whose SLICE_ORFS,
# SLICE_RESULTS, TOP_RESULTS and TOP_SLICE_LIB_* it uses.

FIGURES_WORK        ?= build/figures
FIGURES_MODES       ?= func mbist shift
FIGURES_CORNERS     ?= SS FF
FIGURES_SLEW_CORNERS ?= SS FF TT

# signoff's own netlists and parasitics of each level's last whole run
SLICE_SIGNOFF       ?= build/signoff/hla_slice
TOP_SIGNOFF         ?= build/signoff/hla_top
SLICE_NETLIST       ?= $(SLICE_SIGNOFF)/layout/final.v
TOP_NETLIST         ?= $(TOP_SIGNOFF)/layout/final.v
SLICE_PARASITICS    ?= $(SLICE_SIGNOFF)/parasitics
TOP_PARASITICS      ?= $(TOP_SIGNOFF)/parasitics
SLICE_DB            ?= $(SLICE_RESULTS)/6_final.odb
TOP_DB              ?= $(TOP_RESULTS)/6_final.odb

# SLVT share is a target of the engine requirements (Targets); the share of
# gated flops is also given in the specification (Clock gating and power).
FIGURES_SLVT_MAX    ?= 0.32
FIGURES_GATED_MIN   ?= 0.90

# Utilization bars, low and high, around the planned outline: the slice
# over its core (near 58%), the top's own content over the die less the
# slice footprints (near 50%), and the whole engine over the die (the
# limits' outline goal, 51% to 55%).
FIGURES_SLICE_UTILIZATION ?= 0.55 0.61
FIGURES_TOP_UTILIZATION   ?= 0.47 0.53
FIGURES_DIE_UTILIZATION   ?= 0.51 0.55

# Slew bar at every pin of each clock tree, in ps, at every corner and mode.
# The implementation plan derives the value.
FIGURES_CLOCK_SLEW_MAX_PS ?= 60
FIGURES_SLEW_WORST_PINS   ?= 3

FIGURES_SRAM_LIBS    = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
                       $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib \
                       $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
FIGURES_LIB_LIST_SS  = WC_NLDM_LIB_FILES
FIGURES_LIB_LIST_FF  = BC_NLDM_LIB_FILES
FIGURES_LIB_LIST_TT  = TC_NLDM_LIB_FILES
FIGURES_SLICE_VIEW_SS = $(TOP_SLICE_LIB_SLOW)
FIGURES_SLICE_VIEW_FF = $(TOP_SLICE_LIB_FAST)
FIGURES_SLICE_VIEW_TT = $(TOP_SLICE_RESULTS)/hla_slice_typical.lib

FIGURES_OPENROAD     = openroad -no_init -no_splash -threads 1 -exit

.PHONY: flat-timing figures figures-faults figures-liberty

# ==============================================================================
# Liberty
# ==============================================================================

# The kit's ICG arc carries a when condition on ENA and SE, and OpenSTA
# passes no clock through a gate whose ENA or SE is held at 1, which leaves
# its registers untimed. Run-time copies of the SEQ libraries drop it.
figures-liberty:
	mkdir -p $(FIGURES_WORK)/liberty
	set -e; for corner in $(sort $(FIGURES_CORNERS) $(FIGURES_SLEW_CORNERS)); do \
	  case $$corner in \
	    SS) list=$(FIGURES_LIB_LIST_SS) ;; FF) list=$(FIGURES_LIB_LIST_FF) ;; TT) list=$(FIGURES_LIB_LIST_TT) ;; \
	    *) echo "FAIL: no Liberty list for corner $$corner"; exit 1 ;; \
	  esac; \
	  libs=$$($(SLICE_ORFS) print-$$list | cut -d: -f2-); \
	  [ -n "$$libs" ] || { echo "FAIL: no $$list from the platform"; exit 1; }; \
	  : > $(FIGURES_WORK)/liberty/$$corner.list; \
	  for lib in $$libs; do \
	    case $$lib in \
	      *_SEQ_*) copy=$(FIGURES_WORK)/liberty/$$(basename $$lib); \
	               sed '/when : "(ENA) + (!ENA \* SE)";/d' $$lib > $$copy; \
	               echo $$copy >> $(FIGURES_WORK)/liberty/$$corner.list ;; \
	      *) echo $$lib >> $(FIGURES_WORK)/liberty/$$corner.list ;; \
	    esac; \
	  done; \
	  echo $(FIGURES_SRAM_LIBS) >> $(FIGURES_WORK)/liberty/$$corner.list; \
	done

# ==============================================================================
# Flat timing
# ==============================================================================

# One sta session a corner and a mode. Every one runs, and the target
# fails at the end if any failed. Before the top's tree is built, its
# clocks can be taken as ideal with FLAT_IDEAL_CLOCKS=1.
FLAT_IDEAL_CLOCKS   ?= 0
# The slices' port registers against the top's registers (design review
# DR-10), in ps.
FLAT_PORT_SKEW_MAX  ?= 30

flat-timing: figures-liberty
	failed=0; for corner in $(FIGURES_CORNERS); do for mode in $(FIGURES_MODES); do \
	  log=$(FIGURES_WORK)/flat_$${corner}_$${mode}.log; \
	  env FLAT_CORNER=$$corner SIGNOFF_MODE=$$mode \
	    FLAT_LIBS="$$(cat $(FIGURES_WORK)/liberty/$$corner.list)" \
	    FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_SLICE_NETLIST=$(SLICE_NETLIST) \
	    FLAT_TOP_SPEF=$(TOP_PARASITICS)/$$corner.spef \
	    FLAT_SLICE_SPEF=$(SLICE_PARASITICS)/$$corner.spef \
	    FLAT_SDC=constraints/hla_top.sdc FLAT_IDEAL_CLOCKS=$(FLAT_IDEAL_CLOCKS) \
	    FLAT_SIGNOFF_SDC=$(TOP_SIGNOFF)/timing/$$mode/$$corner/effective.sdc \
	    FLAT_PORT_SKEW_MAX=$(FLAT_PORT_SKEW_MAX) \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	  grep -E "^(SS|FF) |^port (skew|reference) |^FAIL|^Error" $$log || { echo "FAIL: $$log has no result"; failed=1; }; \
	done; done; exit $$failed

# ==============================================================================
# Layout figures
# ==============================================================================

# The physical figures once a level, then the clock slew of each level at
# every corner and mode.
figures: figures-liberty
	mkdir -p $(FIGURES_WORK)
	failed=0; \
	env FIGURES_DB=$(SLICE_DB) FIGURES_SLVT_MAX=$(FIGURES_SLVT_MAX) FIGURES_GATED_MIN=$(FIGURES_GATED_MIN) \
	  FIGURES_UTILIZATION="$(FIGURES_SLICE_UTILIZATION)" \
	  $(FIGURES_OPENROAD) scripts/figures.tcl > $(FIGURES_WORK)/figures_slice.log 2>&1 || failed=1; \
	env FIGURES_DB=$(TOP_DB) FIGURES_BLOCK_DBS=$(SLICE_DB) \
	  FIGURES_SLVT_MAX=$(FIGURES_SLVT_MAX) FIGURES_GATED_MIN=$(FIGURES_GATED_MIN) \
	  FIGURES_UTILIZATION="$(FIGURES_TOP_UTILIZATION)" FIGURES_DIE_UTILIZATION="$(FIGURES_DIE_UTILIZATION)" \
	  $(FIGURES_OPENROAD) scripts/figures.tcl > $(FIGURES_WORK)/figures_top.log 2>&1 || failed=1; \
	grep -h -E "^(figure|utilization|die|core|footprint|SLVT|gated) |^FAIL|^Error" \
	  $(FIGURES_WORK)/figures_slice.log $(FIGURES_WORK)/figures_top.log; \
	for corner in $(FIGURES_SLEW_CORNERS); do for mode in $(FIGURES_MODES); do \
	  libs="$$(cat $(FIGURES_WORK)/liberty/$$corner.list)"; \
	  view=$$(case $$corner in SS) echo $(FIGURES_SLICE_VIEW_SS) ;; FF) echo $(FIGURES_SLICE_VIEW_FF) ;; \
	                            TT) echo $(FIGURES_SLICE_VIEW_TT) ;; esac); \
	  for level in slice top; do \
	    if [ $$level = slice ]; then \
	      db=$(SLICE_DB) spef=$(SLICE_PARASITICS)/$$corner.spef sdc=constraints/hla_slice.sdc levellibs="$$libs"; \
	    else \
	      db=$(TOP_DB) spef=$(TOP_PARASITICS)/$$corner.spef sdc=constraints/hla_top.sdc levellibs="$$libs $$view"; \
	    fi; \
	    log=$(FIGURES_WORK)/slew_$${level}_$${corner}_$${mode}.log; \
	    env SLEW_CORNER=$$corner SIGNOFF_MODE=$$mode SLEW_LIBS="$$levellibs" SLEW_DB=$$db \
	      SLEW_SPEF=$$spef SLEW_SDC=$$sdc SLEW_MAX_PS=$(FIGURES_CLOCK_SLEW_MAX_PS) \
	      SLEW_WORST_PINS=$(FIGURES_SLEW_WORST_PINS) \
	      $(FIGURES_OPENROAD) scripts/clock_slew.tcl > $$log 2>&1 || failed=1; \
	    grep -E "^clock slew |^slew pin |^FAIL|^Error" $$log || { echo "FAIL: $$log has no result"; failed=1; }; \
	  done; \
	done; done; exit $$failed

# Each script must fail on a bad input.
figures-faults: figures-liberty
	env FIGURES_WORK=$(FIGURES_WORK) SLICE_DB=$(SLICE_DB) TOP_DB=$(TOP_DB) \
	  SLICE_NETLIST=$(SLICE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) TOP_SIGNOFF=$(TOP_SIGNOFF) \
	  SLICE_PARASITICS=$(SLICE_PARASITICS) TOP_PARASITICS=$(TOP_PARASITICS) \
	  FIGURES_DIE_UTILIZATION="$(FIGURES_DIE_UTILIZATION)" FLAT_IDEAL_CLOCKS=$(FLAT_IDEAL_CLOCKS) \
	  bash tests/cases/figures_faults.sh
