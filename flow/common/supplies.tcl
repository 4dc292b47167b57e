# ------------------------------------------------------------------------------
# supplies.tcl: new cells joined to the supply nets
# ------------------------------------------------------------------------------

# Buffers and tree cells added after the power grid have loose supply pins
# until the stored connection rules are applied again.
global_connect
