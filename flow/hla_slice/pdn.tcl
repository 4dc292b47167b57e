# ------------------------------------------------------------------------------
# pdn.tcl: slice power grid with M6 pins
# ------------------------------------------------------------------------------

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================

# The M6 straps are the block's supply pins, where the top's M7 lands. They
# keep their pitch over the SRAM row, between the corridor's tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps stand at half the kit's pitch. A channel row begins at a macro's
# keep-out, and at 5.4 um its rails ran up to 4.2 um from their first via
# stack: S14's worst drop (5.89 mV, 0.84%) sat on such a rail end in the
# west channel, under three of the tree's delay buffers.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ==============================================================================
# SRAM grids
# ==============================================================================

# The SRAMs' supply rails are on M4 and meet the M5 straps above them.
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
