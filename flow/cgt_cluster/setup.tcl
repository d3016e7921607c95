# -----------------------------------------------------------------------------
# setup.tcl
# Settings of the cgt_cluster flow
# -----------------------------------------------------------------------------

source flow/lib/design.tcl
source flow/lib/save.tcl
source flow/lib/report.tcl
source flow/scan/swap.tcl
source flow/scan/stitch.tcl

set_thread_count $::env(THREADS)

# =============================================================================
# Design
# =============================================================================

set top       cgt_cluster
set build_dir $::env(BUILD_DIR)
set func_sdc  constraints/cgt_cluster.func.sdc
set shift_sdc constraints/cgt_cluster.shift.sdc

set flow_corners   {SS FF}
set report_corners {SS TT FF}

# =============================================================================
# Tiles
# =============================================================================

# The tile is a hardened block, whose views the build names in BLOCK_VIEWS.
set tile_master cgt_tile

# The clock tree will balance the top's registers to the tile's clock pin plus
# the tile's own insertion, which the tile's slow view gives as its clock tree
# arc (0 until the tile's tree is built). The arc's value at the sharpest edge
# is taken, as the tree drives the pin with a short edge. Until the top's tree
# exists, each tile's clock pin is set that much earlier than the top's
# registers and ports.
proc virtual_tree {} {
  set view [lsearch -inline $::corner_files(SS) */$::tile_master\_SS.lib]
  set in [open $view]
  set text [read $in]
  close $in
  set insertion ""
  set pattern {max_clock_tree_path;[^\}]*?values\s*\(\s*"([^"]*)"}
  foreach {all values} [regexp -all -inline $pattern $text] {
    set sharpest [lindex [split $values ", "] 0]
    if {$insertion eq "" || $sharpest > $insertion} {
      set insertion $sharpest
    }
  }
  if {$insertion eq ""} {
    set insertion 0.0
  }
  if {$insertion > 0} {
    set_clock_latency [expr {-$insertion}] [get_pins u_tile_*/clk]
  }
  puts [format "virtual tree: tile insertion %.1f ps" $insertion]
}

# =============================================================================
# Floorplan
# =============================================================================

# Two rows of four tiles about a spine, south row R0 and north row MX.
set die_width       648.0
set die_height      295.0
set tile_columns    4
set south_margin    4.32
set spine_height    37.0
set max_channel     12.0
set tap_distance    25
set stage_band      8.0

# Rows for the clock's entry buffer in the north end of the west margin, and
# their distance from the tile
set entry_rows      6
set entry_halo      1.0

# =============================================================================
# Power grid
# =============================================================================

# M7 straps cross the tiles' M6 supply pins and carry the tiles' current from
# the chip's M8 straps, taken to cross them every 50 um. The spine's M5 and M6
# straps are twice as dense as the tile's, because its cells lie in clusters.
# An M7 wire may be at most 0.64 um wide (rule M7.W.2).
set strap_width     0.544
set strap_pitch     5.4
set feed_pitch      50.0
set m5_pitch        1.44
set m6_pitch        2.16

# =============================================================================
# Scan
# =============================================================================

# Chains 0 to 15 run through the tiles, 16 and 17 through the top's clk flops
# and 18 through its reg_clk flops.
set core_chains     {16 17}
set reg_chains      {18}

# Held at 0 in func and 1 in shift by the constraints, free in the flow.
set free_inputs     {scan_en 250}

# The free scan_en is timed against clk, which has no common period with
# reg_clk, so its paths into the reg_clk flops are left out of the flow. They
# still get their share of the buffer tree.
proc free_reg_clk_enable {} {
  set_false_path -from [get_ports scan_en] -to [get_clocks reg_clk]
}

# =============================================================================
# Clock tree
# =============================================================================

# The trunk runs from its first buffer at the west end of the spine to its
# middle in hops of about trunk_step, and the tile tree from there to the
# tile pins, on the two top layers.
set entry_cell       BUFx16f_ASAP7_75t_$vt_main
set trunk_cell       BUFx24_ASAP7_75t_$vt_main
set trunk_step       150.0
set trunk_layers     M6-M7


# Delay buffers that bring the top's registers to balance_lead ps ahead of
# the tiles' at SS, to within balance_tolerance ps on average. Each round
# takes the cell of balance_cells that comes nearest. Driving the root's
# large input, BUFx2 and BUFx4 differ by 2 ps, so the larger cells give the
# shorter steps.
set balance_cells     [list BUFx4_ASAP7_75t_$vt_main BUFx2_ASAP7_75t_$vt_main \
                        BUFx8_ASAP7_75t_$vt_main BUFx16f_ASAP7_75t_$vt_main]
set balance_tolerance 5.0
set balance_rounds    6
set balance_root_cells [list BUFx24_ASAP7_75t_$vt_main BUFx16f_ASAP7_75t_$vt_main \
                         BUFx12f_ASAP7_75t_$vt_main BUFx10_ASAP7_75t_$vt_main]

# The top's registers aim this much ahead of the tiles' at SS. The NoC and
# scalar stages launch into tile inputs and the NoC and psum stages capture
# tile outputs, so a later top pads inputs and an earlier one outputs. With
# the top 23 ps ahead, the eco stage padded 586 tile inputs and 532 outputs
# (runs/cells-04). Counted from that report, a top about 10 ps earlier at FF
# (17 at SS, where the trees are 1.7 times slower) leaves some 880 pins to
# pad, nearly all inputs.
set balance_lead      34.0

# Outputs whose launching registers take a clock buffer of their own
# (flow/cgt_cluster/cts.tcl), and its cell
set launch_delay_outputs {halo_*_tx_up halo_*_tx_valid halo_*_tx_row halo_*_tx_data*}
set launch_delay_cell    BUFx2_ASAP7_75t_$vt_main

# The top's registers hang on one root in the middle of the spine. Its tree
# may use the two largest buffers too.
set top_root_cell    BUFx24_ASAP7_75t_$vt_main
set top_clock_buffers [concat $clock_buffers \
  BUFx16f_ASAP7_75t_$vt_main BUFx24_ASAP7_75t_$vt_main]

# Nets of the trunk and the tile tree, which the flow builds by name.
proc clock_trunk_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^(clk|clk_entry|clk_trunk_[0-9]+|clk_middle|clk_branch_[0-9]+)$} [$net getName]]} {
      lappend names [$net getName]
    }
  }
  return $names
}

# =============================================================================
# Placement
# =============================================================================

set placement_density 0.55
set placement_buffers none

# Tie cells of the tiles' constant inputs: pins on a tie cell at the spine
# edge, within the fan-out limit of the constraints, the reach from the
# spine edge within which a pin is taken to lie at it, the pins on each
# buffer to the pins across the tile, and that buffer's cell at placement
# and once placed
set tie_fanout      24
set tie_reach       20.0
set tie_far_fanout  2
set tie_buffer_cell BUFx4_ASAP7_75t_$vt_main
set tie_far_cell    BUFx12f_ASAP7_75t_$vt_main

# The cell of an input's port buffer with a load over port_strong_reach um
# away, given in the eco stage
set port_strong_cell  BUFx4_ASAP7_75t_$vt_main
set port_strong_reach 60.0

# =============================================================================
# Routing
# =============================================================================

# The top's signal wires are estimated on M4 and M5 before routing. On the
# release 1.0 routed top, its 535 mm of signal wire averaged 23.5 ohm/um and
# nets over 100 um lay 94% on M7 (13.0 ohm/um), against the kit's mean
# estimate of 32.3 ohm/um, which made the placer buffer long runs that the
# routed wires did not need.
set signal_rc_layers {M4 M5}

set min_routing_layer M2
set max_routing_layer M7
