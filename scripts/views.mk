# ------------------------------------------------------------------------------
# views.mk: hand-off views of both levels
# ------------------------------------------------------------------------------

# Included at the end of the Makefile, after flow/Makefile.flow, whose
# SLICE_ORFS, SLICE_RESULTS and TOP_RESULTS it uses, and after SIGNOFF_STEPS.

VIEWS_DIR          ?= build/views
VIEWS_WORK          = $(VIEWS_DIR)/work

# signoff's own extraction of each level's last whole run
SLICE_SIGNOFF      ?= build/signoff/hla_slice
TOP_SIGNOFF        ?= build/signoff/hla_top

VIEWS_CORNERS       = SS FF TT
VIEWS_MODES         = func mbist shift
VIEWS_LEVELS        = hla_slice hla_top

# Two sessions at a time, one thread each, whatever -j the caller gave.
VIEWS_JOBS         := 2
VIEWS_OPENROAD      = openroad -no_init -no_splash -threads 1 -exit
VIEWS_PYTHON       ?= $(PYTHON_EXE)
VIEWS_STEP          = bash scripts/views/step.sh $(VIEWS_WORK)

.PHONY: views views-flow views-build views-check views-faults views-times

# ==============================================================================
# Inputs
# ==============================================================================

VIEWS_DB_hla_slice      = $(SLICE_RESULTS)/6_final.odb
VIEWS_DB_hla_top        = $(TOP_RESULTS)/6_final.odb
VIEWS_SPEF_hla_slice    = $(SLICE_SIGNOFF)/parasitics
VIEWS_SPEF_hla_top      = $(TOP_SIGNOFF)/parasitics
VIEWS_SDC_hla_slice     = constraints/hla_slice.sdc
VIEWS_SDC_hla_top       = constraints/hla_top.sdc
VIEWS_LIMITS_hla_slice  = signoff/hla_slice.limits.toml
VIEWS_LIMITS_hla_top    = signoff/hla_top.limits.toml

VIEWS_KIT_LIST_SS       = WC_NLDM_LIB_FILES
VIEWS_KIT_LIST_FF       = BC_NLDM_LIB_FILES
VIEWS_KIT_LIST_TT       = TC_NLDM_LIB_FILES

VIEWS_NLDM              = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEWS_SRAMS_hla_slice   = $(VIEWS_NLDM)/fakeram_256x128.lib $(VIEWS_NLDM)/fakeram7_128x64.lib
VIEWS_SRAMS_hla_top     = $(VIEWS_NLDM)/fakeram_256x128.lib $(VIEWS_NLDM)/fakeregfile_64x64.lib

# The macros' views beside the kit's cells. The slice is a hard macro of
# the top, timed by its own view of the corner.
views_libs = $(VIEWS_SRAMS_$(1)) $(if $(filter hla_top,$(1)),$(VIEWS_DIR)/hla_slice_$(2).lib)

# ==============================================================================
# Views
# ==============================================================================

VIEWS_FILES = hla_top.gds \
              $(foreach level,$(VIEWS_LEVELS),$(level).lef $(level).v \
                $(foreach corner,$(VIEWS_CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef) \
                $(foreach mode,$(VIEWS_MODES),$(level)_$(mode).sdc))

# The flow's own results are brought up to date first. A folder given on the
# command line is taken as it is.
views-flow:
ifeq ($(SLICE_RESULTS),$(SLICE_WORK)/results/asap7/hla_slice/$(SLICE_VARIANT))
	$(MAKE) slice-abstract
endif
ifeq ($(TOP_RESULTS),$(TOP_WORK)/results/asap7/hla_top/$(TOP_VARIANT))
	$(MAKE) top-final
endif

views:
	@[ -n "$(VIEWS_PYTHON)" ] || { echo "FAIL: PYTHON_EXE (a Python with the klayout module) is not set"; exit 1; }
	$(MAKE) views-flow
	$(MAKE) -j$(VIEWS_JOBS) views-build
	$(MAKE) views-check
	$(MAKE) --no-print-directory views-times

views-build: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES)) $(VIEWS_WORK)/pins.txt

views-times:
	@echo "== views steps (s)"
	@cat $(VIEWS_WORK)/times/*.txt

# ==============================================================================
# Liberty lists
# ==============================================================================

.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/liberty/$(corner).list)

# The kit's ICG arc carries a when condition on ENA and SE, and OpenSTA
# passes no clock through a gate whose ENA or SE is held at 1. Run-time
# copies of the SEQ libraries drop it, as sign-off's do.
$(VIEWS_WORK)/liberty/%.list:
	mkdir -p $(VIEWS_WORK)/liberty
	$(VIEWS_STEP) liberty_list_$* sh -c '\
	  libs=$$($(SLICE_ORFS) print-$(VIEWS_KIT_LIST_$*) | cut -d: -f2-); \
	  [ -n "$$libs" ] || { echo "FAIL: no $(VIEWS_KIT_LIST_$*) from the platform"; exit 1; }; \
	  : > $@.new; \
	  for lib in $$libs; do \
	    case $$lib in \
	      *_SEQ_*) copy=$(VIEWS_WORK)/liberty/$$(basename $$lib); \
	               sed "/when : \"(ENA) + (!ENA \* SE)\";/d" $$lib > $$copy; echo $$copy >> $@.new ;; \
	      *) echo $$lib >> $@.new ;; \
	    esac; \
	  done; mv $@.new $@'

# ==============================================================================
# GDS
# ==============================================================================

$(VIEWS_DIR)/hla_top.gds: $(TOP_RESULTS)/6_final.gds $(SLICE_RESULTS)/6_final.gds scripts/views/gds.py
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_STEP) gds $(VIEWS_PYTHON) scripts/views/gds.py build --top $< \
	  --block hla_slice=$(SLICE_RESULTS)/6_final.gds --output $@

# ==============================================================================
# Abstracts
# ==============================================================================

# The slice's abstract is the flow's own, with the M6 corridor open.
$(VIEWS_DIR)/hla_slice.lef: $(SLICE_RESULTS)/hla_slice.lef
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_STEP) lef_hla_slice cp $< $@

# The top routes M1 to M7 and carries power on M8 and M9, with its supply
# pins on M9 (the limits' routing table).
$(VIEWS_DIR)/hla_top.lef: $(VIEWS_DB_hla_top) scripts/views/abstract.tcl
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_STEP) lef_hla_top env VIEWS_DB=$< VIEWS_OUTPUT=$@ VIEWS_SUPPLY_LAYER=M9 VIEWS_TOP_LAYER=M7 \
	  $(VIEWS_OPENROAD) scripts/views/abstract.tcl

# ==============================================================================
# Netlists and parasitics
# ==============================================================================

$(VIEWS_DIR)/hla_slice.v: $(VIEWS_DB_hla_slice) scripts/views/netlist.tcl
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_STEP) netlist_hla_slice env VIEWS_DB=$< VIEWS_OUTPUT=$@ $(VIEWS_OPENROAD) scripts/views/netlist.tcl

$(VIEWS_DIR)/hla_top.v: $(VIEWS_DB_hla_top) scripts/views/netlist.tcl
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_STEP) netlist_hla_top env VIEWS_DB=$< VIEWS_OUTPUT=$@ $(VIEWS_OPENROAD) scripts/views/netlist.tcl

# The parasitics are sign-off's own extraction, copied.
$(VIEWS_DIR)/hla_slice_%.spef: $(VIEWS_SPEF_hla_slice)/%.spef
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_STEP) spef_hla_slice_$* cp $< $@

$(VIEWS_DIR)/hla_top_%.spef: $(VIEWS_SPEF_hla_top)/%.spef
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_STEP) spef_hla_top_$* cp $< $@

# ==============================================================================
# Timing views
# ==============================================================================

# One corner a session, from the routed level and sign-off's extraction of
# that corner, in the flow's mode (func and shift arcs together).
VIEWS_MODEL_MODE    = flow

define views_liberty_rule
$(VIEWS_DIR)/$(1)_%.lib: $(VIEWS_WORK)/liberty/%.list $(VIEWS_DB_$(1)) $(VIEWS_SPEF_$(1))/%.spef \
    $(VIEWS_SDC_$(1)) scripts/views/liberty.tcl $(if $(filter hla_top,$(1)),$(VIEWS_DIR)/hla_slice_%.lib)
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_STEP) liberty_$(1)_$$* env VIEWS_LEVEL=$(1) VIEWS_CORNER=$$* VIEWS_OUTPUT=$$@ \
	  VIEWS_LIB_LIST=$(VIEWS_WORK)/liberty/$$*.list VIEWS_LIBS="$(call views_libs,$(1),$$*)" VIEWS_DB=$(VIEWS_DB_$(1)) \
	  VIEWS_SPEF=$(VIEWS_SPEF_$(1))/$$*.spef VIEWS_MODE=$(VIEWS_MODEL_MODE) VIEWS_SDC=$(VIEWS_SDC_$(1)) \
	  VIEWS_VIEW_SDC=$(VIEWS_WORK)/$(1)_$$*_view.sdc \
	  $(VIEWS_OPENROAD) scripts/views/liberty.tcl
endef
$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_liberty_rule,$(level))))

# ==============================================================================
# Mode constraints
# ==============================================================================

# Each mode as sign-off reads it: the level's SDC with the mode variable
# set, on the routed level with every corner loaded.
define views_sdc_rule
$(VIEWS_DIR)/$(1)_%.sdc: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/liberty/$(corner).list \
    $(VIEWS_SPEF_$(1))/$(corner).spef $(if $(filter hla_top,$(1)),$(VIEWS_DIR)/hla_slice_$(corner).lib)) \
    $(VIEWS_DB_$(1)) $(VIEWS_SDC_$(1)) scripts/views/sdc.tcl
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_STEP) sdc_$(1)_$$* env VIEWS_LEVEL=$(1) VIEWS_MODE=$$* VIEWS_CORNERS="$(VIEWS_CORNERS)" \
	  $(foreach corner,$(VIEWS_CORNERS),VIEWS_LIB_LIST_$(corner)=$(VIEWS_WORK)/liberty/$(corner).list \
	    VIEWS_LIBS_$(corner)="$(call views_libs,$(1),$(corner))" \
	    VIEWS_SPEF_$(corner)=$(VIEWS_SPEF_$(1))/$(corner).spef) \
	  VIEWS_DB=$(VIEWS_DB_$(1)) VIEWS_SDC=$(VIEWS_SDC_$(1)) VIEWS_OUTPUT=$$@ \
	  $(VIEWS_OPENROAD) scripts/views/sdc.tcl
endef
$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_sdc_rule,$(level))))

# ==============================================================================
# Pin tables
# ==============================================================================

# The top's pins by interface, edge and layer, for the integration notes.
$(VIEWS_WORK)/pins.txt: $(VIEWS_DB_hla_top) scripts/views/pins.tcl
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_STEP) pins env VIEWS_DB=$< VIEWS_OUTPUT=$@ $(VIEWS_OPENROAD) scripts/views/pins.tcl

# ==============================================================================
# Checks
# ==============================================================================

# The test controls as each mode holds them (the specification, Modes). The
# slice times scan_en and test_mode as inputs in shift, so it holds none there.
VIEWS_CASE_hla_top_func     = scan_en=0 test_mode=0
VIEWS_CASE_hla_top_mbist    = scan_en=0 test_mode=0
VIEWS_CASE_hla_top_shift    = scan_en=1 test_mode=1
VIEWS_CASE_hla_slice_func   = scan_en=0 test_mode=0
VIEWS_CASE_hla_slice_mbist  = scan_en=0 test_mode=0
VIEWS_CASE_hla_slice_shift  =

VIEWS_CLOCKS_hla_slice      = core_clk
VIEWS_CLOCKS_hla_top        = core_clk reg_clk tck

# Pin edges and layers of the plan (Placement along the strip), supply
# layers of the limits.
VIEWS_LEF_hla_slice         = --edge east:M4 --supply-layer M6 --obstruct M1 M2 M3 M4 M5 M6
VIEWS_LEF_hla_top           = --edge west:M4 --edge north:M5 --supply-layer M9 \
                              --obstruct M1 M2 M3 M4 M5 M6 M7 M8 M9 --pins-clear

VIEWS_CHECK                 = $(VIEWS_PYTHON) scripts/views/check.py
VIEWS_KIT_SEQ_SS            = $(VIEWS_WORK)/liberty/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
VIEWS_KIT_SEQ_FF            = $(VIEWS_WORK)/liberty/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
VIEWS_KIT_SEQ_TT            = $(VIEWS_WORK)/liberty/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

# Every check runs, and the target fails at the end if any failed. Sign-off's
# netlist of each level must be the one written here, so that its
# parasitics belong to this database.
views-check:
	failed=0; \
	$(VIEWS_STEP) check_gds $(VIEWS_PYTHON) scripts/views/gds.py check --gds $(VIEWS_DIR)/hla_top.gds \
	  --name hla_top --block hla_slice=$(SLICE_RESULTS)/6_final.gds --netlist $(VIEWS_DIR)/hla_top.v \
	  --allow-empty 'fake.*' || failed=1; \
	for level in $(VIEWS_LEVELS); do \
	  case $$level in \
	    hla_slice) lef="$(VIEWS_LEF_hla_slice)"; clocks="$(VIEWS_CLOCKS_hla_slice)"; signoff=$(SLICE_SIGNOFF) ;; \
	    hla_top)   lef="$(VIEWS_LEF_hla_top)";   clocks="$(VIEWS_CLOCKS_hla_top)";   signoff=$(TOP_SIGNOFF) ;; \
	  esac; \
	  $(VIEWS_STEP) check_netlist_$$level cmp $(VIEWS_DIR)/$$level.v $$signoff/layout/final.v || failed=1; \
	  $(VIEWS_STEP) check_lef_$$level $(VIEWS_CHECK) lef --lef $(VIEWS_DIR)/$$level.lef --name $$level $$lef \
	    --supply VDD:POWER --supply VSS:GROUND --netlist $(VIEWS_DIR)/$$level.v || failed=1; \
	  $(VIEWS_STEP) check_liberty_$$level $(VIEWS_CHECK) liberty --cell $$level \
	    --view SS=$(VIEWS_DIR)/$${level}_SS.lib --view TT=$(VIEWS_DIR)/$${level}_TT.lib \
	    --view FF=$(VIEWS_DIR)/$${level}_FF.lib --reference SS=$(VIEWS_KIT_SEQ_SS) \
	    --reference TT=$(VIEWS_KIT_SEQ_TT) --reference FF=$(VIEWS_KIT_SEQ_FF) \
	    --clocks $$clocks --supplies VDD VSS --netlist $(VIEWS_DIR)/$$level.v || failed=1; \
	  for corner in $(VIEWS_CORNERS); do \
	    $(VIEWS_STEP) check_spef_$${level}_$$corner $(VIEWS_CHECK) spef \
	      --spef $(VIEWS_DIR)/$${level}_$$corner.spef --design $$level || failed=1; \
	  done; \
	done; \
	$(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES), \
	  $(VIEWS_STEP) check_sdc_$(level)_$(mode) $(VIEWS_CHECK) sdc --sdc $(VIEWS_DIR)/$(level)_$(mode).sdc \
	    --mode $(mode) --limits $(VIEWS_LIMITS_$(level)) --case $(VIEWS_CASE_$(level)_$(mode)) || failed=1;)) \
	$(VIEWS_STEP) manifest $(VIEWS_CHECK) manifest --root $(VIEWS_DIR) --output $(VIEWS_DIR)/MANIFEST.txt \
	  --expect $(VIEWS_FILES) || failed=1; \
	exit $$failed

# Each check must fail on a bad input.
views-faults:
	env VIEWS_DIR=$(VIEWS_DIR) VIEWS_PYTHON=$(VIEWS_PYTHON) SLICE_RESULTS=$(SLICE_RESULTS) \
	  SLICE_SIGNOFF=$(SLICE_SIGNOFF) \
	  VIEWS_LIB_LIST_SS=$(VIEWS_WORK)/liberty/SS.list VIEWS_LIBS_SLICE_SS="$(call views_libs,hla_slice,SS)" \
	  VIEWS_KIT_SEQ_SS=$(VIEWS_KIT_SEQ_SS) VIEWS_KIT_SEQ_FF=$(VIEWS_KIT_SEQ_FF) \
	  bash scripts/views/faults.sh

# ==============================================================================
# Sign-off
# ==============================================================================

# The views need sign-off's extraction, so they are the last step of
# make signoff rather than a prerequisite of it.
SIGNOFF_STEPS += "$(MAKE) views"
