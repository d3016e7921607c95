# -----------------------------------------------------------------------------
# floorplan.tcl
# Outline, tiles, keep-outs, pins, power grid and scan swap
# -----------------------------------------------------------------------------

source flow/cgt_cluster/setup.tcl

set stage_dir $build_dir/floorplan
read_netlist SS $build_dir/synth/$top.v $top

# The scan swap goes first, because constraints that name a flop would follow
# the old instance and be dropped with it.
scan_swap scan_en

read_constraints $func_sdc
set_kit_rc
source_hooks floorplan

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc to_dbu {microns} {
  expr {int(round($microns * $::dbu))}
}

proc to_um {value} {
  expr {double($value) / $::dbu}
}

proc floor_to {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc ceil_to {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# =============================================================================
# Tiles
# =============================================================================

# Tile t stands in column t mod 4 from the west, in the south row for t < 4.
set tiles [find_instances $tile_master u_tile_*]
if {[llength $tiles] != 2 * $tile_columns} {
  error "expected [expr {2 * $tile_columns}] $tile_master instances, found [llength $tiles]"
}
set tile_width  [to_um [[[lindex $tiles 0] getMaster] getWidth]]
set tile_height [to_um [[[lindex $tiles 0] getMaster] getHeight]]

# =============================================================================
# Outline
# =============================================================================

# Tile origins lie on both the site grid and the 48 nm grid of the tiles' M4
# and M5 pin tracks, so on 0.432 um in x and 2.16 um in y. The channel is the
# widest on that grid, the columns are centred, and the spine is the nearest
# on it to its planned height. The core starts at the south margin and ends
# just above the north row, so the rows, the grid's straps and the tiles share
# one frame, and the north and south pins lie outside the straps.
#
# A mirrored tile of 119 um cannot have both its origin and its M4 pins on
# that grid. place_macro keeps the pins on their tracks, which sets the north
# row 16 nm above the grid line.
proc common_grid {step} {
  set track [to_dbu 0.048]
  set grid $step
  while {$grid % $track} {
    incr grid $step
  }
  to_um $grid
}

set x_grid       [common_grid [$site getWidth]]
set y_grid       [common_grid [$site getHeight]]
set column_pitch [floor_to [expr {$tile_width + $max_channel}] $x_grid]
set west_margin  [expr {round(($die_width - ($tile_columns - 1) * $column_pitch
  - $tile_width) / 2 / $x_grid) * $x_grid}]
set south_y      [expr {round($south_margin / $y_grid) * $y_grid}]
set north_y      [expr {round(($south_y + $tile_height + $spine_height) / $y_grid) * $y_grid}]
set core_top     [ceil_to [expr {$north_y + $tile_height + 0.05}] $row_height]
if {$core_top > $die_height} {
  error "tiles and spine need [format %.2f $core_top] um of height"
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $south_y $die_width $core_top] -site $site_name
source $tracks_file

# =============================================================================
# Tile placement
# =============================================================================

# South tiles face the spine in R0, north tiles in MX. place_macro keeps the
# mirrored pins on their tracks.
foreach tile $tiles {
  regexp {u_tile_([0-9]+)$} [$tile getName] -> index
  set column [expr {$index % $tile_columns}]
  set x [expr {$west_margin + $column * $column_pitch}]
  if {$index < $tile_columns} {
    place_macro -macro_name [$tile getName] -location [list $x $south_y] -orientation R0
  } else {
    place_macro -macro_name [$tile getName] -location [list $x $north_y] -orientation MX
  }
  $tile setPlacementStatus FIRM
}

set south_tiles [lrange $tiles 0 [expr {$tile_columns - 1}]]
set north_tiles [lrange $tiles $tile_columns end]
set spine_low   [[[lindex $south_tiles 0] getBBox] yMax]
set spine_high  [[[lindex $north_tiles 0] getBBox] yMin]
puts [format "spine %.2f um, channel %.3f um, west margin %.3f um" \
  [to_um [expr {$spine_high - $spine_low}]] [expr {$column_pitch - $tile_width}] $west_margin]

# =============================================================================
# Rows and taps
# =============================================================================

# Row pieces in the channels and margins are under 14 um and get no tap, so
# they are cut: every cell of the top stands in the spine.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 14.0

# =============================================================================
# Clock entry rows
# =============================================================================

# The clock's entry buffer stands at the port, at the north end of the west
# margin, so that the chip's driver sees the pin alone and not 140 um of
# trunk. The tap pass cut the margin's rows, so a few are made again there,
# each with a tap at its west end.
set entry_west  0
set entry_east  [expr {[[[lindex $north_tiles 0] getBBox] xMin] - [to_dbu $entry_halo]}]
set entry_sites [expr {($entry_east - $entry_west) / [$site getWidth]}]
set entry_high  [[$block getCoreArea] yMax]
set entry_low   [expr {$entry_high - $entry_rows * [$site getHeight]}]
set entry_east  [expr {$entry_west + $entry_sites * [$site getWidth]}]
# The tiles and the cut margins leave no row at these heights, so each row's
# orientation follows the alternation of the spine's rows.
set row_height_dbu [$site getHeight]
set reference [lindex [$block getRows] 0]
set reference_y [lindex [$reference getOrigin] 1]
set reference_orient [$reference getOrient]
set other_orient [expr {$reference_orient eq "R0" ? "MX" : "R0"}]
set entry_orients {}
for {set y $entry_low} {$y < $entry_high} {incr y $row_height_dbu} {
  set steps [expr {($y - $reference_y) / $row_height_dbu}]
  if {($y - $reference_y) % $row_height_dbu} {
    error "entry row at [to_um $y] um is off the row grid"
  }
  dict set entry_orients $y [expr {$steps % 2 ? $other_orient : $reference_orient}]
}
set tap_master [[ord::get_db] findMaster $tap_cell]
dict for {y orient} $entry_orients {
  odb::dbRow_create $block entry_row_$y $site $entry_west $y $orient HORIZONTAL \
    $entry_sites [$site getWidth]
  set tap [odb::dbInst_create $block $tap_master entry_tap_$y]
  $tap setOrient $orient
  $tap setLocation $entry_west $y
  $tap setPlacementStatus FIRM
}

# =============================================================================
# Keep-outs
# =============================================================================

# Channels and margins beside the tiles hold no cells, so the links between
# tiles run straight across them.
proc hard_blockage {x1 y1 x2 y2} {
  odb::dbBlockage_create $::block $x1 $y1 $x2 $y2
}

foreach row [list $south_tiles $north_tiles] {
  set low  [[[lindex $row 0] getBBox] yMin]
  set high [[[lindex $row 0] getBBox] yMax]
  set x 0
  foreach tile $row {
    hard_blockage $x $low [[$tile getBBox] xMin] $high
    set x [[$tile getBBox] xMax]
  }
  hard_blockage $x $low [to_dbu $die_width] $high
}

# The entry rows are the one opening in the west margin. No link crosses
# there, since the tile's west pins lie in the middle of its datapath band.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == 0 && [$box yMin] < $entry_high && [$box yMax] > $entry_low} {
    set box_low  [$box yMin]
    set box_high [$box yMax]
    set box_east [$box xMax]
    odb::dbBlockage_destroy $blockage
    hard_blockage 0 $box_low $box_east $entry_low
    if {$box_high > $entry_high} {
      hard_blockage 0 $entry_high $box_east $box_high
    }
    hard_blockage $entry_east $entry_low $box_east [expr {min($box_high, $entry_high)}]
  }
}

# Until the clock tree step takes this blockage off, no other cell may stand
# in the entry rows: the placer's buffer of the north-west tile's constant far
# inputs landed there and drove 12 pins along the north margin at 420 ps of
# slew. The taps at the rows' west end stay outside it.
hard_blockage [expr {$entry_west + [$tap_master getWidth]}] $entry_low $entry_east $entry_high

# =============================================================================
# Column regions
# =============================================================================

# The placer pulls the psum and scalar stages toward the collector and scalar
# unit in the middle. Each column's stages are held in a band across the
# middle of the spine under that column instead, so the hop from every tile to
# its stage stays short and the long run along the spine is stage to stage.
# The regions are fences to the placer, so the band is kept narrow to leave
# the rest of the spine to the other cells.
set spine_middle   [expr {($spine_low + $spine_high) / 2}]
set spine_box_low  [expr {$spine_middle - [to_dbu [expr {$stage_band / 2}]]}]
set spine_box_high [expr {$spine_middle + [to_dbu [expr {$stage_band / 2}]]}]
for {set column 0} {$column < $tile_columns} {incr column} {
  set tile_box [[lindex $south_tiles $column] getBBox]
  set region [odb::dbRegion_create $block column_$column]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$tile_box xMin] $spine_box_low [$tile_box xMax] $spine_box_high
  set group [odb::dbGroup_create $region column_$column]
  set north [expr {$column + $tile_columns}]
  set stages 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern [list u_spine_psum_$column.* u_spine_psum_$north.* \
        u_spine_status_$column.* u_spine_status_$north.* \
        u_spine_plane_$column.* u_spine_plane_$north.* \
        u_spine_scalar_$column.* u_spine_ctrl_$column.* u_spine_reset_$column.*] {
      if {[string match $pattern $name]} {
        $group addInst $inst
        incr stages
        break
      }
    }
  }
  puts "column $column region: $stages stage flops"
}

# =============================================================================
# Pins
# =============================================================================

set die_top    [to_dbu $die_height]
set die_right  [to_dbu $die_width]
set track_m4   [to_dbu 0.048]
set offset_m4  [to_dbu 0.012]
set track_m7   [to_dbu 0.064]
set offset_m7  [to_dbu 0.016]

proc on_track {value offset pitch} {
  expr {$offset + (($value - $offset + $pitch - 1) / $pitch) * $pitch}
}

# Each pin is moved onto the edge, inside the die, as sign-off's routing
# check requires; centred on the edge it stood 42 nm outside.
proc place_port {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list [to_um $x] [to_um $y]] \
    -force_to_die_boundary
}

# Clock and core reset at the north-west corner, above the west margin, so
# that the clock runs down the margin to the spine. The grid puts one strap of
# each net into the margin, to reach the tiles' edge pin shapes, so clk takes
# the second M7 track from the corner, west of both, and rst_n the gap east of
# them.
place_port clk   M7 [on_track [to_dbu 0.05] $offset_m7 $track_m7] $die_top
place_port rst_n M7 [on_track [to_dbu 3.55] $offset_m7 $track_m7] $die_top

# West and east links at the spine's height. Each west pin has its partner on
# the east edge at the same y, so chained clusters connect straight.
proc link_pairs {side} {
  set pairs {}
  foreach name {up valid row} {
    lappend pairs ${side}_tx_$name ${side}_rx_$name
  }
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend pairs "${side}_tx_data\[$bit\]" "${side}_rx_data\[$bit\]"
  }
  lappend pairs ${side}_tx_credit ${side}_rx_credit
}

set link_step [expr {2 * $track_m4}]
set pairs     [link_pairs halo_w]
set y [on_track [expr {$spine_middle - [llength $pairs] * $link_step / 2}] $offset_m4 $track_m4]
set link_low [to_um $y]
foreach {send receive} $pairs {
  place_port $send    M4 0 $y
  place_port [string map {halo_w_tx halo_e_rx} $send] M4 $die_right $y
  incr y $link_step
  place_port $receive M4 0 $y
  place_port [string map {halo_w_rx halo_e_tx} $receive] M4 $die_right $y
  incr y $link_step
}
set link_high [to_um $y]

# Reduction link on the west edge, sums out below the halo link and global
# sums in above it
set_io_pin_constraint -pin_names [get_ports {red_tx_*}] \
  -region left:[format %.2f [expr {[to_um $spine_low] + 1.0}]]-[format %.2f [expr {$link_low - 0.5}]]
set_io_pin_constraint -pin_names [get_ports {red_rx_*}] \
  -region left:[format %.2f [expr {$link_high + 0.5}]]-[format %.2f [expr {[to_um $spine_high] - 1.0}]]

# NoC lane c under tile column c, the handshakes beside the middle channel
for {set column 0} {$column < $tile_columns} {incr column} {
  set tile_box [[lindex $south_tiles $column] getBBox]
  set lane {}
  for {set bit [expr {64 * $column}]} {$bit < 64 * ($column + 1)} {incr bit} {
    lappend lane "noc_in_data\[$bit\]" "noc_out_data\[$bit\]"
  }
  set_io_pin_constraint -pin_names [get_ports $lane] \
    -region bottom:[format %.2f [expr {[to_um [$tile_box xMin]] + 2.0}]]-[format %.2f [expr {[to_um [$tile_box xMax]] - 2.0}]]
}
set middle_x [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [get_ports {noc_in_valid noc_in_ready noc_out_valid noc_out_ready}] \
  -region bottom:[format %.2f [expr {$middle_x - 5.0}]]-[format %.2f [expr {$middle_x + 5.0}]]

# Scan ports on the south edge
set_io_pin_constraint -pin_names [get_ports {scan_*}] -region bottom:*

# Register port on the north edge near the middle, over to the spine on M7
set_io_pin_constraint -pin_names [get_ports {reg_*}] \
  -region top:[format %.2f [expr {$middle_x - 40.0}]]-[format %.2f [expr {$middle_x + 40.0}]]

place_pins -hor_layers M4 -ver_layers M7 -min_distance 2 -min_distance_in_tracks

# =============================================================================
# Power grid
# =============================================================================

source flow/cgt_cluster/pdn.tcl

global_connect

# =============================================================================
# Save
# =============================================================================

save_stage $stage_dir $top
report_stage $stage_dir floorplan SS
write_check_report $stage_dir/checks.rpt [concat \
  [check_sdc_matches $func_sdc] [check_macros] [check_supplies 0]]
