# -----------------------------------------------------------------------------
# cgt_tile.func.sdc
# Functional mode constraints of the tile
# -----------------------------------------------------------------------------

# Times in ps and loads in fF, the units of the kit's Liberty.

# =============================================================================
# Clock clk
# =============================================================================

create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# =============================================================================
# Variation
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have only a typical view, so they get 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# =============================================================================
# Mode
# =============================================================================

# Functional mode: scan shift is off, and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Electrical
# =============================================================================

set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

set tile_inputs  [all_inputs -no_clocks]
set tile_outputs [all_outputs]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $tile_inputs
set_load 10 $tile_outputs

# =============================================================================
# Port budgets
# =============================================================================

# Every port but clk, rst_n and scan_en has a flop at the tile edge, so a
# budget is the part of the period (1176 ps less 35 ps uncertainty, 1141 ps)
# that lies outside the tile, counted from the mean clock arrival at the
# tile's registers. 30 ps of it is kept for skew between the two levels.
# Times below are at SS, where the budgets bind.
#
# Spine ports end on a flop in the column's part of the spine, either a
# spine stage or the column's NoC lane register. The spine-edge pins lie 19
# to 128 um along the tile edge and a column's stages in a band across the
# middle of the spine under that column, so the longest hop is about 25 um
# across the spine and 125 um along it. With its repair buffers such a hop
# took up to 260 ps in the first flat timing (three buffers on plane_addr).
# Short hops from the tile to the spine get hold delay cells instead, because
# the top's registers are clocked up to 17 ps after the tiles', and took up
# to 320 ps (three delay cells on a psum bit). The outside share is
#
#   input:   100 ps flop clock-to-output + 260 ps hop + 30 ps skew  = 390 ps
#   output:  320 ps hop + 40 ps flop setup + 30 ps skew             = 390 ps
#
# 450 ps covers both and leaves 60 ps for the status and read data stages,
# whose hops had not been routed then. The tile keeps 691 ps for its port
# flop and the short wire from it to the pin.
#
# Halo ports end on the port flop of another tile, which lies behind that
# tile's own input budget. The two budgets of a link must therefore add up to
# at least 1141 ps, plus the wire between the tiles (12 um channel, about
# 15 ps, or the 50 um spine, about 50 ps) and the 30 ps skew, so 1221 ps in
# the worst case. Each side takes half, 615 ps, which leaves the tile 526 ps
# for its own part of either end. The edge tiles' west and east ports end on
# the input flops of a cluster link in the spine instead, a shorter hop that
# fits the same budget.
#
# Scan ports meet the cluster's scan ports with no flop between them, so
# their budget is the cluster's own (530 ps in this mode) plus the wire from
# the cluster pin to the tile pin. Each chain runs from the south edge under
# its column to the middle of the tile's spine edge, 123 um for the south row
# and 173 um for the north row, mostly over the south tile where the top has
# no cells. That took up to 250 ps, and the cluster counts from the top's
# mean clock arrival, up to 17 ps after the tiles'. 530 + 17 + 250 ps rounds
# to 800 ps.
#
# Minimum delays of 0 make each tile hold-safe at its inputs on its own.
# Halo outputs change no earlier than 30 ps after the mean arrival, because
# the channels hold no cells that could repair hold between two tiles.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set spine_inputs [get_ports {rst_n plane_valid plane_we plane_sel[*] plane_addr[*]
  plane_wdata[*] ctrl_start ctrl_kind[*] ctrl_halo_plane ctrl_stop ctrl_boundary[*]
  ctrl_link_down[*] scalar_valid scalar_alpha[*] scalar_beta[*]}]
set spine_outputs [get_ports {plane_rvalid plane_rdata[*] ctrl_busy ctrl_sweep_done
  ctrl_drained ctrl_nonfinite ctrl_sweep_cycles[*] psum_valid psum_g[*] psum_d[*]}]
set halo_inputs [get_ports {halo_*_tx_credit halo_*_rx_valid halo_*_rx_data[*]}]
set halo_outputs [get_ports {halo_*_tx_valid halo_*_tx_data[*] halo_*_rx_credit}]
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Spine
set_input_delay  {*}$outside -max 450 $spine_inputs
set_input_delay  {*}$outside -min 0   $spine_inputs
set_output_delay {*}$outside -max 450 $spine_outputs
set_output_delay {*}$outside -min 0   $spine_outputs

# Halo links
set_input_delay  {*}$outside -max 615 $halo_inputs
set_input_delay  {*}$outside -min 0   $halo_inputs
set_output_delay {*}$outside -max 615 $halo_outputs
set_output_delay {*}$outside -min -30 $halo_outputs

# Scan chains
set_input_delay  {*}$outside -max 800 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 800 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs
