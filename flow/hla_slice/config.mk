# ------------------------------------------------------------------------------
# config.mk: flow settings of the flow slice
# ------------------------------------------------------------------------------

export DESIGN_NAME              = hla_slice
export DESIGN_NICKNAME          = hla_slice

include flow/common/asap7.mk

# ==============================================================================
# Sources
# ==============================================================================

SLICE_RTL_DIR                  ?= rtl/slice
SLICE_PACKAGE                  ?= rtl/common/hla_pkg.sv
SLICE_COMMON                    = $(filter-out %/hla_pkg.sv %/hla_rf_64x64.sv,$(wildcard rtl/common/*.sv))

export VERILOG_FILES           ?= $(SLICE_PACKAGE) $(SLICE_COMMON) $(sort $(wildcard $(SLICE_RTL_DIR)/*.sv))
export SDC_FILE                 = constraints/hla_slice.sdc
export FLOW_SDC_FILE            = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS   = 943

export ADDITIONAL_LEFS          = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                                  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS          = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                                  $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# The sketch banks keep their hierarchy, so that each bank's read-modify-write
# cells can be found by name and held in its SRAM's pin channel. The reset
# copies keep theirs so that they are not merged into one register.
export SYNTH_KEEP_MODULES      ?= hla_sketch_bank* hla_reset_copy*

# ==============================================================================
# Floorplan
# ==============================================================================

# The outline, macro columns, pins and corridor are derived in the hook
# scripts from the synthesized area and the macros found in the netlist.
export SLICE_HEIGHT_UM          = 140.40
# Flops count at their scan twins. From there S14 grew by 454 um2 to its
# final content (taps, tree, repair and hold buffers), so the outline is
# sized at 57% to land near 60% at the end, within the bar of 55 to 61%.
export SLICE_UTILIZATION        = 0.57
export SLICE_MARGIN_UM          = 2.16

# Pin channel of each mirrored pair of columns, west to east. The west
# channel carries the pins of two sketch banks and of the two flow-table
# ways stacked on them (934 SRAM pins); the east one those of two sketch
# banks (534).
export SLICE_CHANNELS_UM        = 14.04 12.96
export SLICE_STACK_STEP_UM      = 2.16

export PRE_FLOORPLAN_TCL        = flow/hla_slice/outline.tcl
export MACRO_PLACEMENT_TCL      = flow/hla_slice/macros.tcl
export TAPCELL_TCL              = flow/hla_slice/taps.tcl
export PDN_TCL                  = flow/hla_slice/pdn.tcl
export POST_PDN_TCL             = flow/hla_slice/corridor.tcl
# M5 closed inside each SRAM's pin edge (flow/hla_slice/pin_edges.tcl): two
# of the global router's 0.57-um gcells
export SLICE_PIN_EDGE_KEEPOUT_UM = 1.14

# Flops become scan flops once the floorplan is built, and are stitched by
# location after the first placement and again on the final one.
export POST_FLOORPLAN_TCL       = flow/common/scan_swap.tcl
export SCAN_CLOCKS              = core_clk
export FASTROUTE_TCL            = flow/hla_slice/layers.tcl

export MIN_ROUTING_LAYER        = M2
export MAX_ROUTING_LAYER        = M6
export MIN_CLK_ROUTING_LAYER    = M4

# keep-out around every SRAM, in x and in y
export SLICE_HALO_X_UM          = 1.0
export SLICE_HALO_Y_UM          = 1.08
export MACRO_PLACE_HALO         = $(SLICE_HALO_X_UM) $(SLICE_HALO_Y_UM)
export MACRO_ROWS_HALO_X        = $(SLICE_HALO_X_UM)
export MACRO_ROWS_HALO_Y        = $(SLICE_HALO_Y_UM)

# ==============================================================================
# Placement
# ==============================================================================

# The row regions are 36 to 41% full. At a higher target the global placer
# packs their cells against the region wall that faces their other ends, and
# the repair, tree and hold buffers land there after it (S11).
export PLACE_DENSITY            = 0.45

# Timing-driven placement stops with RSZ-2008 while buffering the scan enable
# net at this density, so the net is held until global placement ends and the
# repair after it builds its tree.
export SLICE_PLACE_UNTOUCHED_NETS = scan_en

export SLICE_PIN_CLEARANCE_UM   = 2.16
export SLICE_PIN_MIN_TRACKS     = 2
export SLICE_PIN_MAX_TRACKS     = 4
export SLICE_PIN_DEPTH_UM       = 0.084
export SLICE_PIN_ORDER          = rsp_ret_* rsp_* core_clk req_* cfg_* bist_* wake rst_n test_mode scan_*
export PRE_IO_PLACEMENT_TCL     = flow/hla_slice/pins.tcl
export SLICE_ROW_FILL           = 0.45
# The banks' row consumers (return buffer rows, flow-table bank registers)
# are placed freely: regions for them drew columns of congestion at their
# walls with the ways stacked (S14a, S14b). regions.tcl takes the buses in
# the form u_return_buffer.entry_rows:128 (bits per bank) when listed.
export SLICE_ROW_CELLS          =
export SLICE_ROW_OUTPUTS        =
export SLICE_ROW_CONES          =
export SLICE_CONE_DEPTH         = 12
export SLICE_RETURN_PINS        = rsp_ret_*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/common/scan_stitch.tcl
export PRE_RESIZE_TCL           = flow/common/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL     = flow/hla_slice/regions.tcl
export POST_GLOBAL_PLACE_TCL    = flow/hla_slice/release_regions.tcl
export POST_DETAIL_PLACE_TCL    = flow/common/supplies.tcl
export PLACE_PINS_ARGS          = -min_distance 2 -min_distance_in_tracks

# ==============================================================================
# Clock tree
# ==============================================================================

# The gates are sized up before the tree (flow/hla_slice/cts_gates.tcl), and
# leaves take 24 registers, so that a 512-register gate needs two buffer
# levels instead of three. S14's tree ran three levels above the gates and
# three below, and every smaller branch was padded up to that (375.4 ps at
# SS at the port registers). The branches are BUFx16f and the leaves BUFx12.
# The tree builder makes its delay buffers of the root cell, and they are
# swapped for BUFx8 before the balance: at BUFx16f the always-running chain
# ahead of the root gate drew twice the current for the same delay.
export PRE_CTS_TCL              = flow/hla_slice/cts_gates.tcl
export SLICE_GATE_CELL          = ICGx8DC
export CTS_CLUSTER_SIZE         = 24
export CTS_BUF_LIST             = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ARGS                 = -sink_clustering_enable -repair_clock_nets \
                                  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                                  -buf_list {$(CTS_BUF_LIST)} -root_buf BUFx16f_ASAP7_75t_L \
                                  -sink_clustering_buffer BUFx12_ASAP7_75t_L
export CTS_DELAY_CELL           = BUFx8_ASAP7_75t_L
# tree buffers sized after the balance, against the SDC's clock-path limit
# less 5 ps (flow/common/cts_sizing.tcl)
export CTS_SIZING_CELLS         = $(CTS_BUF_LIST) BUFx24_ASAP7_75t_L
export CTS_SIZING_SLEW_PS       = 55

# ==============================================================================
# Global route
# ==============================================================================

# A route that cannot converge stops after 30 rounds and leaves its
# congestion report, since the router repeats its rounds without end when
# it is allowed to finish with congestion (S07), and the flow's repair
# after global routing stops on any congestion too.
export GLOBAL_ROUTE_ARGS        = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose
export PRE_GLOBAL_ROUTE_TCL     = flow/hla_slice/grt_layers.tcl

# The flow's own repair after global routing runs before the clock balance
# of grt_post.tcl, so it is skipped and grt_post.tcl repairs setup and hold
# once the tree's leaf buffers sit beside their loads (S10).
export SKIP_INCREMENTAL_REPAIR  = 1
export POST_GLOBAL_ROUTE_TCL    = flow/hla_slice/after_grt.tcl

# ==============================================================================
# ECO
# ==============================================================================

# The routed slice is repaired on its own extraction (flow/hla_slice/eco.tcl).
# S11's repair routed again only the nets of added, resized and moved cells,
# and the router reported 390,621 violations 30% into its first round; a
# study on S12's routed slice that also routed again every net whose pins
# changed (swapped pins, removed buffers) ended that round with 1,023.
#
# Port registers clocked more than the band before the port registers'
# mean at SS get a clock buffer at a time before their clock pin (S12: the
# six BIST status registers 88.3 ps early, against 5% of the period).
export SLICE_ECO_PORT_BAND      = 15
export SLICE_ECO_CLOCK_BUFFER   = BUFx4_ASAP7_75t_L
# The flow's extraction read setup 10 ps and hold 3.5 ps off sign-off's in
# that study, so setup and hold are repaired with margins of their own, and
# slew and capacitance with a fifth in hand.
export SLICE_ECO_SETUP_MARGIN   = 10
export SLICE_ECO_HOLD_MARGIN    = 8
# S14's ECO read hold +3.7 ps at FF and sign-off -5.6 ps, on 14 paths from
# the request inputs into u_request. Paths from the inputs are held to a
# margin of their own after the repair, a delay cell at a time before the
# register: 15 ps on every register would have taken 3,669 buffers at the
# tree (RSZ-0060, S15's first tree). At 15 ps, S15's first ECO left
# req_data[23] at +3.5 ps on its own extraction after the new route and
# -1.0 ps at sign-off, so the margin is 25 ps.
export SLICE_ECO_INPUT_HOLD_MARGIN = 25
export SLICE_ECO_HOLD_CELL      = BUFx2_ASAP7_75t_R
export SLICE_ECO_SLEW_MARGIN    = 20
export SLICE_ECO_CAP_MARGIN     = 20
# The new route runs as many rounds as the route stage (rounds 0 to 15).
# Stopped after round 8, S14's ended with 54 violations against the route
# stage's 41, on the same trajectory round by round.
export SLICE_ECO_ROUTE_END_ITERATION = 15
# With only the changed nets' wires taken off, the router's first round
# counted 815,937 violations at 90% (S13), so every signal net is routed
# again.
export SLICE_ECO_ROUTE_ALL      = 1

# ==============================================================================
# Clock ECO
# ==============================================================================

# Clock pins that the new route left over this slew at SS get a faster
# driver (flow/hla_slice/eco_clock.tcl), 3 ps under the SDC's 60.
export SLICE_ECO_CLOCK_SLEW_PS  = 57

# ==============================================================================
# Finishing
# ==============================================================================

# The final stage reads the repaired slice (6_1_fill.odb from the ECO
# stage) and extracts, reports and writes the GDS.
