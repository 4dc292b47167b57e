# ------------------------------------------------------------------------------
# config.mk: flow settings of the shared top
# ------------------------------------------------------------------------------

export DESIGN_NAME              = hla_top
export DESIGN_NICKNAME          = hla_top
export TOP_FLOW_DIR             = flow/hla_top

include flow/common/asap7.mk

# ==============================================================================
# Sources
# ==============================================================================

# The slices are hardened blocks, read as black boxes from their Liberty
# view. The flow table's SRAM wrapper belongs to the slice alone.
TOP_PACKAGE                     = rtl/common/hla_pkg.sv
TOP_COMMON                      = $(filter-out $(TOP_PACKAGE) %/hla_sram_128x64.sv,$(sort $(wildcard rtl/common/*.sv)))

export VERILOG_FILES           ?= $(TOP_PACKAGE) $(TOP_COMMON) $(sort $(wildcard rtl/top/*.sv))
export SDC_FILE                 = constraints/hla_top.sdc
export FLOW_SDC_FILE            = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS   = 943

# ==============================================================================
# Macros and views
# ==============================================================================

TOP_SLICE_RESULTS              ?= build/flow/hla_slice/results/asap7/hla_slice/base
TOP_SLICE_LEF                  ?= $(TOP_SLICE_RESULTS)/hla_slice.lef
TOP_SLICE_LIB_SLOW             ?= $(TOP_SLICE_RESULTS)/hla_slice_slow.lib
TOP_SLICE_LIB_FAST             ?= $(TOP_SLICE_RESULTS)/hla_slice_fast.lib

# The slice's chain lengths come from its stitch report, which the slice
# flow writes among its reports. A folder of copied views holds it beside
# the views.
TOP_SLICE_SCAN_REPORT          ?= $(subst /results/,/reports/,$(TOP_SLICE_RESULTS))/scan_chains.rpt

export ADDITIONAL_LEFS          = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                                  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                                  $(TOP_SLICE_LEF)
TOP_SRAM_LIBS                   = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                                  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LIBS          = $(TOP_SRAM_LIBS) $(TOP_SLICE_LIB_SLOW)

# The kit's ICG clock arc carries a when condition on ENA and SE, and
# OpenSTA passes no clock through a gate whose enable is tied high. The
# top's held-open group and steady gates then left 569 endpoints untimed
# in the flow, which its repairs could not see. The flow reads run-time
# copies of the SEQ libraries without that condition (flow/hla_top/top.mk
# writes them); sign-off reads the kit's own.
TOP_LIBERTY_DIR                ?= build/flow/hla_top/liberty
top_liberty                     = $(patsubst $(LIB_DIR)/asap7sc7p5t_SEQ_%,$(TOP_LIBERTY_DIR)/asap7sc7p5t_SEQ_%,$(1))

# The slice has a view per corner; the SRAMs' typical view serves both.
export SLOW_LIB_FILES           = $(call top_liberty,$(WC_NLDM_LIB_FILES)) $(TOP_SRAM_LIBS) $(TOP_SLICE_LIB_SLOW)
export FAST_LIB_FILES           = $(call top_liberty,$(BC_NLDM_LIB_FILES)) $(TOP_SRAM_LIBS) $(TOP_SLICE_LIB_FAST)

# ==============================================================================
# Floorplan
# ==============================================================================

# The die follows from the whole engine's content at the planned
# utilization. The slice's content is read from its placed database, the
# top's from its synthesized netlist, which T20 measured 6% under its routed
# content (49,938 against 53,185 um2). At 51% of this measure the die is
# about 97,800 um2, so that the routed engine sits near 54% and the top's
# own routed content (T20: 15,725 um2) near 47% of the die less the slices.
export TOP_UTILIZATION          = 0.51

# The core spans the die's width and all but one row at the north and
# south edges, so that no supply rail sticks out of the die. The slices fill
# the core's height, and the tracks follow the core (tracks.tcl).
export TOP_CORE_MARGIN_ROWS     = 1
override export MAKE_TRACKS     = $(TOP_FLOW_DIR)/tracks.tcl

# The west strip is the export port's logic beside the die's edge (this
# width) and the export queue's column against slice 0. The logic holds the
# queue's output stage (about 780 flops), the counters and the registers,
# 1,881 um2 with the queue at T20's placement, which this width and the
# column place at 47%. The channels take the repeaters and the slices'
# clock feeds, and every net of a slice's pins drops through the channel
# beside them to the corridor below (332 nets over up to 50 um): 10-um
# channels overflowed there on M3, M5 and M6 in the revised floorplan's
# trial global route, so they take the plan's 12 um.
export TOP_WEST_STRIP           = 20.0
export TOP_CHANNEL_WIDTH        = 12.0
export TOP_PIN_CHANNEL_MIN      = 8.0
export TOP_SLICE_DB            ?= $(TOP_SLICE_RESULTS)/3_place.odb

export PRE_FLOORPLAN_TCL        = $(TOP_FLOW_DIR)/size.tcl
export MACRO_PLACEMENT_TCL      = $(TOP_FLOW_DIR)/macros.tcl
export TAPCELL_TCL              = $(TOP_FLOW_DIR)/taps.tcl
export PDN_TCL                  = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL             = $(TOP_FLOW_DIR)/bumps.tcl

# Flops on reg_clk and core_clk become scan flops once the floorplan is
# built, and the die is sized for them. The reset and handshake
# synchronizers stay out of the chains, and so does everything on tck.
export POST_FLOORPLAN_TCL       = flow/common/scan_swap.tcl
export SCAN_CLOCKS              = reg_clk core_clk
export SCAN_EXCLUDE             = u_core_reset.* u_reg_reset.* *.u_*_sync.*

# The macros are placed by script, flush with the core's edges. The stock
# macro placer then finds them fixed, and rejects them if a halo crosses
# the core's edge.
export MACRO_PLACE_HALO         = 0 0
export MACRO_ROWS_HALO_X        = 1.0
export MACRO_ROWS_HALO_Y        = 1.08

# ==============================================================================
# Power grid
# ==============================================================================

# Bumps stand on a 50 um grid centred on the die, VDD and VSS alternating.
export TOP_BUMP_PITCH           = 50.0
export TOP_BUMP_PAD             = 16.0

# ==============================================================================
# Placement
# ==============================================================================

# The target density follows the content, since a fixed target below the
# average fill never lets global placement spread the cells. At 0.20 above
# it, the revised floorplan's trial packed the middle block's west half and
# left its east part and the north-east corner nearly empty, with M4
# overflow under the ingress pins.
export PLACE_DENSITY_LB_ADDON   = 0.15

# The free rows are split into narrow channels between the macros. With the
# stock step bound (1.05) the placer's step diverged there (GPL-0305), in
# both global placements.
export GLOBAL_PLACEMENT_ARGS    = -max_phi_coef 1.02

# The repair inside global placement keeps its buffers, as the stock flow
# does. With the routed slice's views and ideal clocks everywhere, the
# slices' outputs came 364 ps late, and the buffers kept in the placer's
# second timing round made it diverge (overflow 0.98 after 8,000 more
# iterations, T14). With the slices' clock pins early by their insertion
# (constraints/hla_top.sdc) it diverged near the end and went back to its
# snapshot at overflow 0.213, and placement ended at -18.1 ps against
# -69.1 ps with that repair only estimated (T15).

# Slew and capacitance are repaired with a fifth in hand, since the
# estimates before routing read short of the extracted route: T15's
# sign-off found 1,459 pins over the slew limit and 15 over capacitance.
export SLEW_MARGIN              = 20
export CAP_MARGIN               = 20

# Repeaters on the long buses are first put on the wire's path over a slice.
# The legalizer may move them up to 86 um (1,600 sites) to the nearest channel.
export DETAIL_PLACEMENT_ARGS    = -max_displacement {1600 100}
export PRE_IO_PLACEMENT_TCL     = $(TOP_FLOW_DIR)/pins.tcl
export PLACE_PINS_ARGS          = -min_distance 2 -min_distance_in_tracks
export POST_DETAIL_PLACE_TCL    = $(TOP_FLOW_DIR)/place_repair.tcl

# The chains are stitched once, on the final global placement. The first
# placement has no pins, so the export port's output stage lies in the
# middle block there, and chains stitched on it held that stage 350 um
# from its pins through the second placement.
export PRE_RESIZE_TCL           = $(TOP_FLOW_DIR)/place_resize_pre.tcl
# After the stitch, each output port that switches gets a buffer at its pin
# unless one already stands this close (um).
export TOP_PORT_BUFFER_CELL     = BUFx4f_ASAP7_75t_R
export TOP_PORT_BUFFER_REACH    = 20.0
export SCAN_LOCKUP_CELL         = DLLx1_ASAP7_75t_L
export SCAN_BLOCK_REPORT        = $(TOP_SLICE_SCAN_REPORT)

# ==============================================================================
# Clock tree
# ==============================================================================

# The slices' port registers are clocked this long after the slice's clock
# pin, in ps: the median over the 327 registers next to the slice's data
# ports on the routed slice with its extracted parasitics, one corner a
# session (make slice-insertion on S15's signed-off database: 275.8 ps,
# 265.2 to 307.3 ps at slow; 166.3 ps, 157.8 to 187.7 ps at fast).
export TOP_SLICE_INSERTION_SLOW = 276
export TOP_SLICE_INSERTION_FAST = 166

# Clock-gate branches that are early against this percentile of the
# registers' latency get delay cells ahead of their gate, as many as bring
# them nearest to it at both corners, with each cell's delay (ps) at the
# slow and the fast corner: BUFx4_ASAP7_75t_L at 10 ps of input slew and
# 2.9 fF, from the library (flow/hla_top/cts_groups.tcl).
export TOP_BRANCH_PERCENTILE    = 0.98
export TOP_BRANCH_STEP_SLOW     = 27
export TOP_BRANCH_STEP_FAST     = 16
export TOP_BRANCH_PASSES        = 3
# A gate enabled from one of these data ports is padded ahead of itself.
export TOP_BRANCH_AHEAD_PORTS   = exp_* ing_* csr_*
export TOP_SLICE_FEED_CELL      = BUFx12_ASAP7_75t_L
export TOP_CLOCK_DELAY_CELL     = BUFx4_ASAP7_75t_L

# Clocks whose registers meet core_clk's at the same mean latency.
export TOP_RELATED_CLOCKS       = reg_clk

# Tree and delay buffers over a slice must reach a channel, as repeaters
# must in placement.
export TOP_LEGALIZE_ARGS        = -max_displacement {1600 100}

# Every register sits behind a region gate and a group gate, so the tree
# builder keeps the levels below the gates alike (T20's leaf trees ran 2 to
# 5 buffers deep, 50.8 to 203.1 ps at SS, review R-2) and puts no delay
# buffers of its own ahead of a gate, where they would run whenever the
# region does; cts_groups.tcl pads behind the group gates instead.
export CTS_ARGS                 = -sink_clustering_enable -repair_clock_nets \
                                  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                                  -buf_list {$(CTS_BUF_LIST)} -balance_levels -delay_buffer_derate 0

# The tree builder's delay chains are cut back to the mean in passes until
# none is cut (flow/common/cts_balance.tcl): with three passes, T28's
# steady branch kept its 14 delay buffers behind the root's chain and
# ended at 1,079 ps at SS, 300 ps after the registers' mean; with ten, on
# the same placement, the branches spanned 615.0 to 663.3 ps (T37).
export CTS_BALANCE_PASSES       = 10

export PRE_CTS_TCL              = $(TOP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL             = $(TOP_FLOW_DIR)/cts_post.tcl

# ==============================================================================
# Routing
# ==============================================================================

export MIN_ROUTING_LAYER        = M2
export MAX_ROUTING_LAYER        = M7
export MIN_CLK_ROUTING_LAYER    = M4
export TOP_M6_ADJUSTMENT        = 0.20
export FASTROUTE_TCL            = $(TOP_FLOW_DIR)/layers.tcl
export PRE_GLOBAL_ROUTE_TCL     = $(TOP_FLOW_DIR)/grt_pre.tcl

# FastRoute halves M6 over the slices, whose abstract obstructs M5, and
# overflowed by 14,055 in that corridor (T12), so the route is CUGR's, as
# in the trial. It keeps its overflow, so that the stage always ends with
# a congestion report. The setup repair runs in POST_GLOBAL_ROUTE_TCL,
# on a route with overflow too (grt_post.tcl).
export GLOBAL_ROUTE_ARGS        = -use_cugr -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR  = 1
# Setup, then hold, on placement parasitics (grt_post.tcl). Hold keeps the
# tree step's margin: at 15 ps the repair on T23's route found 3,825 short
# endpoints, nearly all of them scan inputs fed straight from a neighbour's
# output (5 to 15 ps of slack at FF), and the ECO on the routed top's own
# extraction takes what is left.
export GRT_REPAIR_ARGS          = -setup -hold
export GRT_REPAIR_OPTIONS       = -skip_buffer_removal
export TOP_GRT_HOLD_MARGIN      = 5
# Endpoints that the hold repair leaves below that margin get up to four
# delay cells, one a round, while their setup slack at SS exceeds the guard
# (ps); the cell is the one that the tree step's hold repair picks
# (grt_hold.tcl).
export TOP_HOLD_CHAIN_CELL      = HB4xp67_ASAP7_75t_R
export TOP_HOLD_CHAIN_GUARD     = 120
export TOP_HOLD_CHAIN_ROUNDS    = 4
export POST_GLOBAL_ROUTE_TCL    = $(TOP_FLOW_DIR)/grt_post.tcl

# After the stage, setup is repaired again on the parasitics of a full
# route in a session of its own, and the repaired netlist is routed in full
# once more (grt_repair.tcl); hold stays with the stage's repair and the
# ECO. Setup keeps this margin (ps) for the nets that the detailed route
# and the extraction lengthen.
export TOP_GRT_SETUP_MARGIN     = 10

# ==============================================================================
# Detailed route
# ==============================================================================

# The router stops after this many rounds and keeps its violations, so that
# a dirty route still ends with a database and a report. The top routes
# rounds 0 to 4: T20's rounds 0 to 2 took 21.3, 29.1 and 16.0 minutes on
# 12 threads and left 18,113, 2,106 and 1,506 violations, and the rounds
# after them work on what is left.
export DETAILED_ROUTE_END_ITERATION = 4

# ==============================================================================
# ECO
# ==============================================================================

# The routed top is repaired on its own extraction and routed again where it
# changed (eco.tcl). The flow's extraction read T20's setup at SS as
# sign-off did (-165.4 ps), and hold within 2.5 ps of it, so the margins
# cover the nets that are routed again, which the repair sees only as
# global routes.
export TOP_ECO_SETUP_MARGIN     = 10
export TOP_ECO_HOLD_MARGIN      = 5
export TOP_ECO_SLEW_MARGIN      = 20
export TOP_ECO_CAP_MARGIN       = 20
# Removing a buffer joins two routed nets, which then lose their wires
# over the whole length.
export TOP_ECO_REPAIR_OPTIONS   = -skip_buffer_removal
export TOP_ECO_ROUTE_END_ITERATION = 5

# ==============================================================================
# Finishing
# ==============================================================================

TOP_SLICE_GDS                  ?= $(TOP_SLICE_RESULTS)/6_final.gds
export ADDITIONAL_GDS           = $(TOP_SLICE_GDS)
export PRE_FINAL_REPORT_TCL     = $(TOP_FLOW_DIR)/final_pre.tcl
