# ------------------------------------------------------------------------------
# views.tcl: slice timing view at one corner
# ------------------------------------------------------------------------------

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output. VIEW_SDC keeps the driving cell out of the SDC,
# so that the arcs hold no driver delay for the top to count twice.
# The flow times SS and FF only. The typical view, which sign-off reads at
# the top for its typical corner, takes the kit's TT libraries and the
# SRAMs' own (typical) view.
set corner $::env(VIEW_CORNER)
if {$corner eq "typical"} {
  set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
  set libs $::env([string toupper $corner]_LIB_FILES)
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The flow's constraints leave scan_en free, so that the view holds the
# shift arcs beside the functional ones.
set ::env(SIGNOFF_MODE) flow
set ::env(VIEW_SDC) 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

write_timing_model -library_name hla_slice_$corner -cell_name hla_slice \
  $::env(RESULTS_DIR)/hla_slice_$corner.lib
puts "View: hla_slice_$corner.lib with functional and shift arcs"
