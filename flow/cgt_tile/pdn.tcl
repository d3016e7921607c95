# -----------------------------------------------------------------------------
# pdn.tcl
# Power grid of the tile, rails to M6 pins
# -----------------------------------------------------------------------------

# =============================================================================
# Supplies
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Standard cell grid
# =============================================================================

# M6 straps are the tile's supply pins, where the top's M7 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# =============================================================================
# SRAM grids
# =============================================================================

# The SRAMs' supply pins are M4 bars across their width, which the core's M5
# straps cross.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $macro_masters \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
