# ------------------------------------------------------------------------------
# top.mk: flow stages of the shared top
# ------------------------------------------------------------------------------

# Included by flow/Makefile.flow, whose FLOW_THREADS, FLOW_DONT_USE and
# FLOW_STAGE it uses.

TOP_VARIANT        ?= base
TOP_WORK            = build/flow/hla_top
TOP_RESULTS         = $(TOP_WORK)/results/asap7/hla_top/$(TOP_VARIANT)
TOP_REPORTS         = $(TOP_WORK)/reports/asap7/hla_top/$(TOP_VARIANT)
TOP_STAMPS          = $(TOP_WORK)/stamps/$(TOP_VARIANT)
TOP_CONFIG          = flow/hla_top/config.mk
TOP_SDC             = constraints/hla_top.sdc

# The slice is read from its abstract and timing views, and its placed
# database gives its content for the die size.
TOP_SLICE_RESULTS  ?= build/flow/hla_slice/results/asap7/hla_slice/base
TOP_SLICE_LEF      ?= $(TOP_SLICE_RESULTS)/hla_slice.lef
TOP_SLICE_LIB_SLOW ?= $(TOP_SLICE_RESULTS)/hla_slice_slow.lib
TOP_SLICE_LIB_FAST ?= $(TOP_SLICE_RESULTS)/hla_slice_fast.lib
TOP_SLICE_DB       ?= $(TOP_SLICE_RESULTS)/3_place.odb
TOP_SLICE_SCAN_REPORT ?= $(subst /results/,/reports/,$(TOP_SLICE_RESULTS))/scan_chains.rpt

TOP_RTL            ?= rtl/common/hla_pkg.sv \
                      $(filter-out %/hla_pkg.sv %/hla_sram_128x64.sv,$(sort $(wildcard rtl/common/*.sv))) \
                      $(sort $(wildcard rtl/top/*.sv))

TOP_ORFS            = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                        DESIGN_CONFIG=$(TOP_CONFIG) \
                        WORK_HOME=$(TOP_WORK) \
                        FLOW_VARIANT=$(TOP_VARIANT) \
                        NUM_CORES=$(FLOW_THREADS) \
                        DONT_USE_CELLS="$(FLOW_DONT_USE)" \
                        VERILOG_FILES="$(TOP_RTL)" \
                        TOP_SLICE_LEF=$(TOP_SLICE_LEF) \
                        TOP_SLICE_LIB_SLOW=$(TOP_SLICE_LIB_SLOW) \
                        TOP_SLICE_LIB_FAST=$(TOP_SLICE_LIB_FAST) \
                        TOP_SLICE_DB=$(TOP_SLICE_DB) \
                        TOP_SLICE_SCAN_REPORT=$(TOP_SLICE_SCAN_REPORT)
# The top's router gets twelve threads, which leaves three for the slice's
# sign-off or the project's own checks beside it.
TOP_ROUTE_THREADS  := 12
TOP_ROUTE_ORFS      = $(subst NUM_CORES=$(FLOW_THREADS),NUM_CORES=$(TOP_ROUTE_THREADS),$(TOP_ORFS))
TOP_RUN             = $(TOP_ORFS) RUN_SCRIPT=flow/hla_top
TOP_PICTURES        = $(TOP_ORFS) RUN_SCRIPT=flow/hla_top/images.tcl

# Each stage hashes its own inputs and the settings sections that it reads.
TOP_SYNTH_IN        = $(TOP_RTL) $(TOP_SDC) flow/common/synth.tcl flow/common/reset_enable_map.v \
                      $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SLOW) $(TOP_SLICE_LIB_FAST) $(TOP_SEQ_COPIES)
TOP_SYNTH_SET       = $(TOP_CONFIG) {Sources {Macros and views}} flow/common/asap7.mk {Synthesis}
TOP_FLOORPLAN_IN    = flow/hla_top/size.tcl flow/hla_top/macros.tcl \
                      flow/hla_top/tracks.tcl flow/hla_top/taps.tcl flow/hla_top/pdn.tcl flow/hla_top/bumps.tcl \
                      flow/hla_top/layers.tcl flow/common/scan_swap.tcl \
                      $(if $(TOP_SLICE_CONTENT),,$(TOP_SLICE_DB))
TOP_FLOORPLAN_SET   = $(TOP_CONFIG) {Floorplan {Power grid}} flow/common/asap7.mk {Corners}
TOP_PLACE_IN        = flow/hla_top/pins.tcl flow/hla_top/corridor.tcl \
                      flow/hla_top/place_repair.tcl flow/hla_top/summary.tcl \
                      flow/common/supplies.tcl flow/hla_top/images.tcl \
                      flow/common/scan_stitch.tcl flow/hla_top/place_resize_pre.tcl \
                      $(TOP_SLICE_SCAN_REPORT)
TOP_PLACE_SET       = $(TOP_CONFIG) {Placement} flow/common/asap7.mk {Corners {Placement and repair}}
TOP_GRT_IN          = flow/hla_top/grt.tcl flow/hla_top/layers.tcl flow/hla_top/congestion.tcl \
                      flow/hla_top/corridor.tcl flow/hla_top/summary.tcl \
                      flow/hla_top/images.tcl
TOP_GRT_SET         = $(TOP_CONFIG) {Routing} flow/common/asap7.mk {Corners}
TOP_CTS_IN          = $(TOP_SDC) flow/hla_top/cts_pre.tcl flow/hla_top/cts_clone.tcl flow/hla_top/cts_post.tcl flow/hla_top/cts_groups.tcl \
                      flow/hla_top/legalize.tcl flow/hla_top/clock_report.tcl \
                      flow/common/cts_pre.tcl flow/common/cts_relocate.tcl flow/common/cts_balance.tcl \
                      flow/common/scan_stitch.tcl flow/common/supplies.tcl
TOP_CTS_SET         = $(TOP_CONFIG) {{Clock tree}} flow/common/asap7.mk {Corners {Placement and repair} {Clock tree}}
TOP_ROUTE_GRT_IN    = flow/hla_top/grt_pre.tcl flow/hla_top/grt_post.tcl flow/hla_top/grt_feeds.tcl flow/hla_top/grt_repair.tcl \
                      flow/hla_top/grt_hold.tcl flow/hla_top/layers.tcl \
                      flow/hla_top/corridor.tcl flow/hla_top/congestion.tcl flow/hla_top/summary.tcl \
                      flow/hla_top/legalize.tcl flow/hla_top/clock_report.tcl \
                      flow/common/supplies.tcl
TOP_ROUTE_GRT_SET   = $(TOP_CONFIG) {{Clock tree} Routing} flow/common/asap7.mk {Corners {Placement and repair}}
TOP_ROUTE_IN        = flow/common/supplies.tcl
TOP_ROUTE_SET       = $(TOP_CONFIG) {{Detailed route}} flow/common/asap7.mk {Corners {Detailed route}}
TOP_ECO_IN          = flow/hla_top/eco.tcl flow/hla_top/layers.tcl flow/common/supplies.tcl
TOP_ECO_SET         = $(TOP_CONFIG) {{Clock tree} Routing ECO} flow/common/asap7.mk {Corners}
TOP_FINAL_IN        = flow/common/supplies.tcl flow/hla_top/final_pre.tcl
TOP_FINAL_SET       = $(TOP_CONFIG) {Finishing} flow/common/asap7.mk {Corners Finishing}

# Run-time copies of the SEQ libraries whose ICG arcs lose their when
# condition (flow/hla_top/config.mk); each copy must have lost every one.
TOP_LIBERTY_DIR     = $(TOP_WORK)/liberty
TOP_SEQ_SOURCES     = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_[SF][SF]_nldm_*.lib)
TOP_SEQ_COPIES      = $(patsubst $(FLOW_HOME)/platforms/asap7/lib/NLDM/%,$(TOP_LIBERTY_DIR)/%,$(TOP_SEQ_SOURCES))

$(TOP_LIBERTY_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@.tmp
	test "$$(grep -c 'when : "(ENA) + (!ENA \* SE)";' $<)" -gt 0
	! grep -q '(!ENA \* SE)' $@.tmp
	mv $@.tmp $@

.PHONY: top-liberty
top-liberty: $(TOP_SEQ_COPIES)
	test -n "$(TOP_SEQ_COPIES)"

.PHONY: top-synth top-floorplan top-place top-grt top-check
.PHONY: top-cts top-route-grt top-route top-eco top-final

# The top reads the routed slice's views unless another set is named.
ifeq ($(TOP_SLICE_RESULTS),$(SLICE_RESULTS))
top-synth: slice-abstract
endif

top-synth: top-liberty
	$(FLOW_STAGE) -stamps $(TOP_STAMPS) -name synth \
	  -inputs "$(TOP_SYNTH_IN)" -sections "$(TOP_SYNTH_SET)" -outputs $(TOP_RESULTS)/1_synth.odb \
	  -- $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

top-floorplan: top-synth
	$(FLOW_STAGE) -stamps $(TOP_STAMPS) -name floorplan -after synth \
	  -inputs "$(TOP_FLOORPLAN_IN)" -sections "$(TOP_FLOORPLAN_SET)" -outputs $(TOP_RESULTS)/2_floorplan.odb \
	  -- $(TOP_ORFS) do-floorplan

# Setup is repaired on the placed database (place_repair.tcl), and its
# pictures are drawn from it.
top-place: top-floorplan
	$(FLOW_STAGE) -stamps $(TOP_STAMPS) -name place -after floorplan \
	  -inputs "$(TOP_PLACE_IN)" -sections "$(TOP_PLACE_SET)" -outputs $(TOP_RESULTS)/3_place.odb \
	  -- sh -c '$(TOP_ORFS) do-place && \
	  $(TOP_PICTURES) RUN_LOG_NAME_STEM=3_pictures TOP_PICTURE_STAGE=3_place run'

# The trial routes the placed database with ideal clocks, so that the
# corridor over the slices is judged before the tree is built.
top-grt: top-place
	$(FLOW_STAGE) -stamps $(TOP_STAMPS) -name grt -after place \
	  -inputs "$(TOP_GRT_IN)" -sections "$(TOP_GRT_SET)" -outputs $(TOP_RESULTS)/5_1_grt_trial.odb \
	  -- sh -c '$(TOP_RUN)/grt.tcl RUN_LOG_NAME_STEM=5_1_grt_trial run && \
	  $(TOP_PICTURES) RUN_LOG_NAME_STEM=5_pictures TOP_PICTURE_STAGE=5_1_grt_trial run'

# The slices' clock pins and the SRAMs are taken off the tree before it is
# built, and connected again after it (cts_pre.tcl, cts_post.tcl).
top-cts: top-place
	$(FLOW_STAGE) -stamps $(TOP_STAMPS) -name cts -after place \
	  -inputs "$(TOP_CTS_IN)" -sections "$(TOP_CTS_SET)" -outputs $(TOP_RESULTS)/4_cts.odb \
	  -- $(TOP_ORFS) do-cts

# The stage's repair runs on placement parasitics; two sessions of its own
# then repair on a full route's parasitics and route the result in full
# again (flow/hla_top/grt_repair.tcl).
TOP_GRT_REPAIR_RUN  = $(TOP_ORFS) run RUN_SCRIPT=flow/hla_top/grt_repair.tcl

top-route-grt: top-cts
	$(FLOW_STAGE) -stamps $(TOP_STAMPS) -name route_grt -after cts \
	  -inputs "$(TOP_ROUTE_GRT_IN)" -sections "$(TOP_ROUTE_GRT_SET)" -outputs $(TOP_RESULTS)/5_1_grt.odb \
	  -- sh -c '$(TOP_ORFS) do-5_1_grt && \
	  $(TOP_GRT_REPAIR_RUN) RUN_LOG_NAME_STEM=5_1_grt_repair TOP_GRT_REPAIR_PHASE=repair && \
	  $(TOP_GRT_REPAIR_RUN) RUN_LOG_NAME_STEM=5_1_grt_route TOP_GRT_REPAIR_PHASE=route'

top-route: top-route-grt
	$(FLOW_STAGE) -stamps $(TOP_STAMPS) -name route -after route_grt \
	  -inputs "$(TOP_ROUTE_IN)" -sections "$(TOP_ROUTE_SET)" -outputs $(TOP_RESULTS)/5_route.odb \
	  -- $(TOP_ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The routed top is repaired on its own extraction and routed again where it
# changed (flow/hla_top/eco.tcl). The extraction before and after runs in
# sessions of its own, since it drops the router's patches. The stage writes
# 6_1_fill.odb, from which the final stage extracts, reports and writes the
# GDS. It runs on the router's twelve threads, since its detailed route
# goes over some 13,000 nets, and a fixed count keeps its result the same.
TOP_ECO_THREADS    := $(TOP_ROUTE_THREADS)
TOP_ECO_ORFS        = $(subst NUM_CORES=$(FLOW_THREADS),NUM_CORES=$(TOP_ECO_THREADS),$(TOP_ORFS))
TOP_ECO_RUN         = $(TOP_ECO_ORFS) run RUN_SCRIPT=flow/hla_top/eco.tcl

top-eco: top-route
	$(FLOW_STAGE) -stamps $(TOP_STAMPS) -name eco -after route \
	  -inputs "$(TOP_ECO_IN)" -sections "$(TOP_ECO_SET)" -outputs $(TOP_RESULTS)/6_1_fill.odb \
	  -- sh -c '$(TOP_ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_before TOP_ECO_PHASE=before && \
	  $(TOP_ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco TOP_ECO_PHASE=repair && \
	  $(TOP_ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_after TOP_ECO_PHASE=after'

top-final: top-eco
	$(FLOW_STAGE) -stamps $(TOP_STAMPS) -name final -after eco \
	  -inputs "$(TOP_FINAL_IN)" -sections "$(TOP_FINAL_SET)" \
	  -outputs "$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds" \
	  -- $(TOP_ROUTE_ORFS) do-6_final.sdc do-6_report elapsed do-gds

# ==============================================================================
# Checks
# ==============================================================================

# The placed top's chains: two slices' chains and a share of the top's own
# flops on each of the 16 ports.
TOP_CHECK_ENV       = CHECK_DB=$(TOP_RESULTS)/3_place.odb \
                      CHECK_SCAN_CHAINS=16 \
                      CHECK_SCAN_BALANCE=0.01 \
                      CHECK_SCAN_CLOCKS="reg_clk core_clk" \
                      CHECK_SCAN_SYNC="u_core_reset.* u_reg_reset.* *.u_*_sync.*" \
                      CHECK_SCAN_REPORT=$(TOP_REPORTS)/scan_chains.rpt

top-check: top-place
	env $(TOP_CHECK_ENV) $(TOP_ORFS) run \
	  RUN_SCRIPT=scripts/check_scan.tcl RUN_LOG_NAME_STEM=check_scan
	env $(TOP_CHECK_ENV) $(TOP_ORFS) run \
	  RUN_SCRIPT=tests/cases/check_scan_faults.tcl RUN_LOG_NAME_STEM=check_scan_faults
