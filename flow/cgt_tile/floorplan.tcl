# -----------------------------------------------------------------------------
# floorplan.tcl
# Outline, macros, pins, power grid and scan swap
# -----------------------------------------------------------------------------

source flow/cgt_tile/setup.tcl

set stage_dir $build_dir/floorplan
read_netlist SS $build_dir/synth/$top.v $top
read_constraints $func_sdc
set_kit_rc
source_hooks floorplan

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} {
    set site_width [$site getWidth]
    break
  }
}

proc to_dbu {microns} {
  expr {int(round($microns * $::dbu))}
}

# Round up to the next site, so macro edges stay on the rows' grid.
proc snap_site {value} {
  expr {(($value + $::site_width - 1) / $::site_width) * $::site_width}
}

# =============================================================================
# Outline
# =============================================================================

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site_name
source $tracks_file

# =============================================================================
# Plane SRAMs
# =============================================================================

# Three facing pairs along the far edge, x r p w s z from west to east. The
# first of a pair is mirrored, so both pin edges face the pin channel.
set plane_ram fakeram_256x64
set planes {}
foreach plane {x r p w s z} {
  set found [find_instances $plane_ram "*plane_${plane}*"]
  if {[llength $found] != 1} {
    error "plane $plane: expected one $plane_ram, found [llength $found]"
  }
  lappend planes [lindex $found 0]
}

# Neighbouring pairs stand back to back 0.08 um apart, beyond the 0.072 um
# that M4 needs beside wide metal, because the SRAMs' obstructions are wide M4.
set ram_width [[[lindex $planes 0] getMaster] getWidth]
set channel   [to_dbu $pin_channel]
set back_gap  [to_dbu 0.08]
set x 0
foreach {left right} $planes {
  $left setOrient MY
  $left setLocation $x 0
  $left setPlacementStatus FIRM

  set x [snap_site [expr {$x + $ram_width + $channel}]]
  $right setOrient R0
  $right setLocation $x 0
  $right setPlacementStatus FIRM

  set x [snap_site [expr {$x + $ram_width + $back_gap}]]
}
set ram_row_end [[[lindex $planes end] getBBox] xMax]
set ram_height  [[[lindex $planes 0] getMaster] getHeight]

# =============================================================================
# Halo SRAM
# =============================================================================

# Flush with the top row near the spine edge, above the w plane, pins facing
# the middle. Its bottom edge stays on an M4 track, as do its pins.
set halo_ram [find_instances fakeregfile_64x64 *]
if {[llength $halo_ram] != 1} {
  error "expected one fakeregfile_64x64, found [llength $halo_ram]"
}
set core_top [[$block getCoreArea] yMax]
set halo_x [snap_site [to_dbu 76.0]]
set halo_y [expr {$core_top - [[$halo_ram getMaster] getHeight]}]
set halo_y [expr {$halo_y - $halo_y % [to_dbu 0.048]}]
$halo_ram setOrient R0
$halo_ram setLocation $halo_x $halo_y
$halo_ram setPlacementStatus FIRM

# =============================================================================
# Rows and taps
# =============================================================================

# The spine-edge pins on M5 leave no room for the grid's vias to the top
# row's upper rail, so along the pins that rail is fed only from its ends.
# A clock buffer there drew 1.8% of drop on VSS, so the top row is removed.
set top_row_low 0
foreach row [$block getRows] {
  set top_row_low [expr {max($top_row_low, [lindex [$row getOrigin] 1])}]
}
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $top_row_low} {
    odb::dbRow_destroy $row
  }
}

# Row pieces under 14 um beside a macro would get no tap, so they are cut.
# The 1.5 um beside the halo SRAM keeps its M4 pins open to the router.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.5 -halo_width_y 0.5 -row_min_width $row_min_width

# =============================================================================
# Keep-outs
# =============================================================================

# Pin channels hold no cells. The strip east of the SRAM row is wider than a
# tapped row piece needs, so it takes the far port's registers beside their
# pins.
proc hard_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create $::block $x1 $y1 $x2 $y2]
  return $blockage
}

foreach {left right} $planes {
  set channel_left  [[$left getBBox] xMax]
  set channel_right [[$right getBBox] xMin]
  hard_blockage $channel_left 0 $channel_right $ram_height
}

# =============================================================================
# Pins
# =============================================================================

set track_m4 [to_dbu 0.048]
set track_m5 [to_dbu 0.048]
set offset_m4 [to_dbu 0.012]
set offset_m5 [to_dbu 0.012]

proc on_track {value offset pitch} {
  expr {$offset + (($value - $offset + $pitch - 1) / $pitch) * $pitch}
}

proc place_port {name layer x y} {
  place_pin -pin_name $name -layer $layer -force_to_die_boundary \
    -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# A link's send and receive pins of one bit stand one track apart, so links
# between facing edges run straight to one track.
proc link_pairs {prefix} {
  set pairs [list ${prefix}_tx_valid ${prefix}_rx_valid]
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend pairs "${prefix}_tx_data\[$bit\]" "${prefix}_rx_data\[$bit\]"
  }
  lappend pairs ${prefix}_tx_credit ${prefix}_rx_credit
}

# Spine edge, clk in the middle, spine ports 6 tracks apart
set top_y      [to_dbu $die_height]
set slot       [expr {6 * $track_m5}]
set middle     [on_track [to_dbu [expr {$die_width / 2}]] $offset_m5 $track_m5]
place_port clk M5 $middle $top_y

set west_of_clock [find_ports {plane_* ctrl_* rst_n scan_*}]
set x [expr {$middle - [llength $west_of_clock] * $slot}]
foreach name $west_of_clock {
  place_port $name M5 $x $top_y
  incr x $slot
}

set x [expr {$middle + $slot}]
foreach {send receive} [link_pairs halo_spine] {
  place_port $send M5 $x $top_y
  place_port $receive M5 [expr {$x + $track_m5}] $top_y
  incr x [expr {2 * $slot}]
}
foreach name [find_ports {scalar_* psum_*}] {
  place_port $name M5 $x $top_y
  incr x $slot
}

# West and east edges, mirrored pairs in the middle of the datapath band
set pair_step [expr {12 * $track_m4}]
set pairs     [link_pairs halo_west]
set band_low  $ram_height
set y [expr {($band_low + $top_y) / 2 - [llength $pairs] / 2 * $pair_step / 2}]
set y [on_track $y $offset_m4 $track_m4]
set east_x [to_dbu $die_width]
foreach {send receive} $pairs {
  place_port $send M4 0 $y
  place_port $receive M4 0 [expr {$y + $track_m4}]
  place_port [string map {halo_west halo_east} $send] M4 $east_x [expr {$y + $track_m4}]
  place_port [string map {halo_west halo_east} $receive] M4 $east_x $y
  incr y $pair_step
}

# Far edge, in the strip east of the SRAM row
set far_step [expr {4 * $track_m5}]
set pairs [link_pairs halo_far]
set x [on_track [expr {([to_dbu $die_width] + $ram_row_end) / 2
  - [llength $pairs] / 4 * $far_step}] $offset_m5 $track_m5]
foreach {send receive} $pairs {
  place_port $send M5 $x 0
  place_port $receive M5 [expr {$x + $track_m5}] 0
  incr x $far_step
}

# =============================================================================
# Power grid
# =============================================================================

source flow/cgt_tile/pdn.tcl

# =============================================================================
# Scan swap
# =============================================================================

scan_swap scan_en
global_connect

# =============================================================================
# Save
# =============================================================================

save_stage $stage_dir $top
report_stage $stage_dir floorplan SS
