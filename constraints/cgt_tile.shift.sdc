# -----------------------------------------------------------------------------
# cgt_tile.shift.sdc
# Scan shift mode constraints of the tile
# -----------------------------------------------------------------------------

# Times in ps and loads in fF, the units of the kit's Liberty.

# =============================================================================
# Clock clk
# =============================================================================

create_clock -name clk -period 10000 [get_ports clk]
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

# Shift mode: every flop shifts, and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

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

# Shift runs at 10 ns. The functional ports keep their budgets in ps from the
# functional mode. The scan ports take the cluster's shift budget of 2000 ps
# plus the same wire and clock offset as in the functional mode, 267 ps,
# rounded to 2270 ps.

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
set_input_delay  {*}$outside -max 2270 $scan_inputs
set_input_delay  {*}$outside -min 0    $scan_inputs
set_output_delay {*}$outside -max 2270 $scan_outputs
set_output_delay {*}$outside -min 0    $scan_outputs
