# ------------------------------------------------------------------------------
# asap7.mk: flow settings shared by both levels
# ------------------------------------------------------------------------------

export PLATFORM                 = asap7

# ==============================================================================
# Synthesis
# ==============================================================================

export SYNTH_SCRIPT             = flow/common/synth.tcl
export SYNTH_HDL_FRONTEND       = slang
export SYNTH_REPEATABLE_BUILD   = 1
export CORNER                   = WC

# Adders go to ABC's delay script rather than the kit's full-adder map, and
# low and super-low threshold cells are allowed, so that the logic maps for
# 943 ps at SS. The first flavour named gives the flops and clock buffers.
export ASAP7_USE_VT             = LVT RVT SLVT
export ADDER_MAP_FILE           =
export SYNTH_ARGS               = -noabc
export ABC_AREA                 = 0

export CLOCKGATE_CELL           = ICGx1_ASAP7_75t_R ENA CLK GCLK SE
export CLOCKGATE_MIN_FLOPS      = 2
export SYNTH_RESET_MAP          = flow/common/reset_enable_map.v

# ==============================================================================
# Corners
# ==============================================================================

# Timing is repaired at SS and FF together. The SRAMs have one typical view,
# which serves both.
export CORNERS                  = slow fast
export SLOW_LIB_FILES           = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES           = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ==============================================================================
# Placement and repair
# ==============================================================================

export GPL_TIMING_DRIVEN        = 1
export GPL_ROUTABILITY_DRIVEN   = 1
export SETUP_SLACK_MARGIN       = 0
export TNS_END_PERCENT          = 100

# Hold inside a block reads a few ps worse in flat timing than alone, so it
# is repaired with a margin.
export HOLD_SLACK_MARGIN        = 5

# ==============================================================================
# Clock tree
# ==============================================================================

# Port budgets count from the built tree, so the SDC is read again after it
# and timing is repaired there rather than by the stock step.
export SKIP_CTS_REPAIR_TIMING   = 1
export PRE_CTS_TCL              = flow/common/cts_pre.tcl
export POST_CTS_TCL             = flow/common/cts_post.tcl
export CTS_BUF_LIST             = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Leaf clusters are kept small, since 50-um clusters left edge registers
# with over 100 ps of clock slew on their leaf wires.
export CTS_CLUSTER_SIZE         = 16
export CTS_CLUSTER_DIAMETER     = 20

# ==============================================================================
# Detailed route
# ==============================================================================

# The slice's route fell from 15,570 to 1,590 violations in nine rounds and
# then by about 5% a round, all of them where cells pile against the band
# over the last bank (S10). At a placement density of 0.45 the same route
# fell to 68 after round 10, still falling by 10 to 30% a round (S11). With
# thirty rounds (S12) the count stood at 23 after round 15 and between 22
# and 50 in the 14 rounds after it, and the last 19 rounds took 1 hour 51
# minutes: the router stops after round 15 (rounds 0 to 15). It keeps what is left after them, and
# the antenna rounds after it, each a further route of the same length, are
# left out, so that a dirty route still ends.
export DETAILED_ROUTE_END_ITERATION = 15
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ==============================================================================
# Finishing
# ==============================================================================

# The kit's SRAM and register-file models have no layout of their own.
export GDS_ALLOW_EMPTY          = fake.*
