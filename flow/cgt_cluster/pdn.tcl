# -----------------------------------------------------------------------------
# pdn.tcl
# Power grid of the cluster top, rails to M7 straps
# -----------------------------------------------------------------------------

# =============================================================================
# Supplies
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Spine and channel grid
# =============================================================================

# The spine has the tile's own rails and M5 and M6 straps. M7 straps run over
# the whole core, tiles included, and are the top's supply pins, where the
# chip's M8 straps land. The first M7 strap stands east of the west margin,
# which keeps the clock's track down that margin free.
set strap_offset [expr {$west_margin + 1.0}]
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.88 -offset 0.6
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 break the cut spacing rule of V6,
# so the cuts are set 78 nm apart.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# =============================================================================
# Tile grids
# =============================================================================

# The tiles' supply pins are M6 straps, which the M7 straps cross.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $tile_master
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen
