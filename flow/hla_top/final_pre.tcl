# ------------------------------------------------------------------------------
# final_pre.tcl: M8 and M9 resistance for the final report
# ------------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, and the grid's drop analysis
# in the final report stops on the top's M8 and M9 straps (PSM-0021). The
# figures are the extraction rules' sheet values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
