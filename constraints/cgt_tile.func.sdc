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
#
# Spine ports end on a register in the column's part of the spine. The longest
# wire runs half a tile width along the spine and across its 50 um, about
# 120 um, under 100 ps at SS with one buffer. With up to 100 ps clock-to-output
# or 40 ps setup at that register and the 30 ps skew, 250 ps serves both
# directions.
#
# Halo ports end on the port register of another tile, which lies behind that
# tile's own input budget. The two budgets of a link must therefore add up to
# at least 1141 ps, plus the wire between the tiles (12 um channel, about
# 15 ps, or the 50 um spine, about 50 ps) and the 30 ps skew, so 1221 ps in
# the worst case. Each side takes half, 615 ps, which leaves the tile 526 ps
# for its own part of either end.
#
# Minimum delays of 0 make each tile hold-safe at its inputs on its own.
# Halo outputs change no earlier than 30 ps after the mean arrival, because
# the channels hold no cells that could repair hold between two tiles.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set spine_inputs [get_ports {rst_n plane_valid plane_we plane_sel[*] plane_addr[*]
  plane_wdata[*] ctrl_start ctrl_kind[*] ctrl_halo_plane ctrl_stop ctrl_boundary[*]
  ctrl_link_down[*] scalar_valid scalar_alpha[*] scalar_beta[*] scan_in[*]}]
set spine_outputs [get_ports {plane_rvalid plane_rdata[*] ctrl_busy ctrl_sweep_done
  ctrl_drained ctrl_nonfinite ctrl_sweep_cycles[*] psum_valid psum_g[*] psum_d[*]
  scan_out[*]}]
set halo_inputs [get_ports {halo_*_tx_credit halo_*_rx_valid halo_*_rx_data[*]}]
set halo_outputs [get_ports {halo_*_tx_valid halo_*_tx_data[*] halo_*_rx_credit}]

# Spine
set_input_delay  {*}$outside -max 250 $spine_inputs
set_input_delay  {*}$outside -min 0   $spine_inputs
set_output_delay {*}$outside -max 250 $spine_outputs
set_output_delay {*}$outside -min 0   $spine_outputs

# Halo links
set_input_delay  {*}$outside -max 615 $halo_inputs
set_input_delay  {*}$outside -min 0   $halo_inputs
set_output_delay {*}$outside -max 615 $halo_outputs
set_output_delay {*}$outside -min -30 $halo_outputs
