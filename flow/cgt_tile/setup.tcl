# -----------------------------------------------------------------------------
# setup.tcl
# Settings of the cgt_tile flow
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

set top       cgt_tile
set build_dir $::env(BUILD_DIR)
set func_sdc  constraints/cgt_tile.func.sdc
set shift_sdc constraints/cgt_tile.shift.sdc

# Setup is repaired at the first corner and hold at the last.
set flow_corners   {SS FF}
set report_corners {SS TT FF}

# =============================================================================
# Floorplan
# =============================================================================

# Spine edge at the top, far edge at the bottom, in the tile's own frame.
set die_width        151.0
set die_height       125.0
set target_util_pct  54
set pin_channel      8.0
set tap_distance     25
set row_min_width    14.0

# =============================================================================
# Scan
# =============================================================================

set scan_chains      2
set scan_clock       clk

# Held at 0 in func and 1 in shift by the constraints, free in the flow.
set free_inputs      {scan_en 250}

# Hold kept on input port paths at the route stage, and the setup slack that
# a path needs to take a delay cell for it
set port_hold_margin     12.0
set port_hold_setup_room 100.0
set port_hold_cell       HB1xp67_ASAP7_75t_R

# =============================================================================
# Clock tree
# =============================================================================

# The tree's root and buffers, and the flops and span of a leaf. With the
# kit's default leaves, a BUFx12 root and buffers up to BUFx12 (tile-15), the
# latest register was clocked 273.4 ps after the tile's pin at SS (derated),
# 35 ps after the earliest. Leaves of up to 30 flops within 60 um, a BUFx16f
# root and BUFx16f beside the others took it to 252.4 ps and the spread to
# 23 ps, with 137 fewer cells and 0.02 mW less at the workload.
set tile_clock_root    BUFx16f_ASAP7_75t_$vt_main
set tile_clock_buffers [concat $clock_buffers BUFx16f_ASAP7_75t_$vt_main]
set leaf_flops         30
set leaf_diameter      60

# =============================================================================
# SRAM clock
# =============================================================================

# An SRAM's hold time is 50 ps, against about 10 ps at a flop, and its setup
# on every input had over 300 ps to spare at SS (release 1.0 layout). Clocked
# with the flops around it, it took a delay cell on most write data and
# address pins (over 400). Its clock leaves the tree this many levels of
# buffers above the leaf that lies nearest; 1 is the leaf's own net.
set sram_clock_lead  2

# The SRAM's own clock buffer drives its clock pin alone (25 fF). A copy of
# the leaf's buffer, BUFx8 or BUFx12, spent clock power on that one load.
set sram_clock_cell  BUFx4_ASAP7_75t_$vt_main

# =============================================================================
# Routing
# =============================================================================

set min_routing_layer M2
set max_routing_layer M6
