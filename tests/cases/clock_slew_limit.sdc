# ------------------------------------------------------------------------------
# clock_slew_limit.sdc: slice constraints with a clock slew limit no tree meets
# ------------------------------------------------------------------------------

source constraints/hla_slice.sdc

set_max_transition 10.0 -clock_path [get_clocks core_clk]
