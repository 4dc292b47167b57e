# ------------------------------------------------------------------------------
# cts_pre.tcl: clock wire estimate before the tree
# ------------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, at about 19, so the tree builder would over-buffer.
set_wire_rc -clock -layer M5
