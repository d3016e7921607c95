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

# The spine has rails and M5 and M6 straps like the tile's, at twice their
# density. M7 straps run over the whole core, tiles included, and are the top's
# supply pins, where the chip's M8 straps land. The first M7 strap of the
# pattern stands east of the west margin, which the clock runs down.
set strap_offset [expr {$west_margin + 1.0}]
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing [expr {$m5_pitch / 2 - 0.12}] \
  -pitch $m5_pitch -offset 0.6
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {$m6_pitch / 2 - 0.288}] \
  -pitch $m6_pitch -offset 1.2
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

# The tiles' supply pins are M6 straps, which the M7 straps cross. The spine's
# M5 and M6 straps stop 1 um short of a tile, clear of its edge pins.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $tile_master -halo 1.0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

# =============================================================================
# Feed points
# =============================================================================

# The chip's M8 straps are taken to run east to west every feed_pitch for each
# net, VDD and VSS half a pitch apart, and to feed each M7 strap of their net
# where they cross it. The points go to the stage folder, a file a net, as x,
# y, size in um and volts at the typical corner.
set core       [[ord::get_db_block] getCoreArea]
set core_low   [expr {double([$core yMin]) / $dbu}]
set core_high  [expr {double([$core yMax]) / $dbu}]
set core_span  [expr {[$core yMax] - [$core yMin]}]
file mkdir $stage_dir
foreach {net first volts} [list VDD [expr {$feed_pitch / 2}] 0.7 VSS $feed_pitch 0.0] {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      if {[$box dy] >= 0.9 * $core_span && abs([$box dx] - [to_dbu $strap_width]) <= 1} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set out [open $stage_dir/$net.vsrc w]
  for {set y [expr {$core_low + $first}]} {$y < $core_high} {set y [expr {$y + $feed_pitch}]} {
    foreach x [lsort -real -unique $straps] {
      puts $out [format "%.3f, %.3f, %.3f, %.2f" $x $y $strap_width $volts]
    }
  }
  close $out
}
