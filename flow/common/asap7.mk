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

# The first threshold flavour gives the flops and the clock buffers. The
# stock adder map (FAx1, HAxp5) and area mapping left long carry chains that
# placement could not recover, so adders are left to ABC's delay script.
export ASAP7_USE_VT             = LVT RVT SLVT
export ADDER_MAP_FILE           =
export SYNTH_ARGS               = -noabc
export ABC_AREA                 = 0

export CLOCKGATE_CELL           = ICGx1_ASAP7_75t_R ENA CLK GCLK SE
export CLOCKGATE_MIN_FLOPS      = 4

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
export HOLD_SLACK_MARGIN        = 10
export SETUP_SLACK_MARGIN       = 0
export TNS_END_PERCENT          = 100

# ==============================================================================
# Clock tree
# ==============================================================================

# Port budgets count from the built tree, so the SDC is read again after it
# and timing is repaired there rather than by the stock step.
export SKIP_CTS_REPAIR_TIMING   = 1
export PRE_CTS_TCL              = flow/common/cts_pre.tcl
export POST_CTS_TCL             = flow/common/cts_post.tcl
export CTS_BUF_LIST             = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# ==============================================================================
# Reports
# ==============================================================================

export SKIP_REPORT_METRICS      = 0
