# -----------------------------------------------------------------------------
# cgt_cluster.shift.sdc
# Scan shift mode constraints of the cluster top
# -----------------------------------------------------------------------------

# Times in ps and loads in fF, the units of the kit's Liberty.

# =============================================================================
# Clock clk
# =============================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# =============================================================================
# Clock reg_clk
# =============================================================================

create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks reg_clk]
set_clock_uncertainty -hold  8  [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# =============================================================================
# Variation
# =============================================================================

# Every instance of the top has a view per corner, the tiles included, so no
# instance takes the 10% of a typical-only view.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# =============================================================================
# Mode
# =============================================================================

# Shift mode: every flop shifts, every clock gate is held open, and both
# resets come from their pins, which stay high while the chains shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

# =============================================================================
# Electrical
# =============================================================================

set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk reg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# =============================================================================
# Port budgets
# =============================================================================

# Shift runs both clocks at 10 ns. The functional ports keep their budgets in
# ps from the functional mode.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set reg_outside  [at_mean_arrival reg_clk]

# NoC port
set noc_inputs  [get_ports {noc_in_valid noc_in_data[*] noc_out_ready}]
set noc_outputs [get_ports {noc_in_ready noc_out_valid noc_out_data[*]}]
set_input_delay  {*}$core_outside -max 530 $noc_inputs
set_input_delay  {*}$core_outside -min 0   $noc_inputs
set_output_delay {*}$core_outside -max 530 $noc_outputs
set_output_delay {*}$core_outside -min 0   $noc_outputs

# Cluster halo links
set halo_inputs  [get_ports {halo_*_rx_up halo_*_rx_valid halo_*_rx_row halo_*_rx_data[*]
  halo_*_tx_credit}]
set halo_outputs [get_ports {halo_*_tx_up halo_*_tx_valid halo_*_tx_row halo_*_tx_data[*]
  halo_*_rx_credit}]
set_input_delay  {*}$core_outside -max 640 $halo_inputs
set_input_delay  {*}$core_outside -min 0   $halo_inputs
set_output_delay {*}$core_outside -max 640 $halo_outputs
set_output_delay {*}$core_outside -min 0   $halo_outputs

# Reduction link
set red_inputs  [get_ports {red_rx_valid red_rx_data[*]}]
set red_outputs [get_ports {red_tx_valid red_tx_data[*]}]
set_input_delay  {*}$core_outside -max 590 $red_inputs
set_input_delay  {*}$core_outside -min 0   $red_inputs
set_output_delay {*}$core_outside -max 590 $red_outputs
set_output_delay {*}$core_outside -min 0   $red_outputs

# Register port
set reg_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_input_delay  {*}$reg_outside -max 4000 $reg_inputs
set_input_delay  {*}$reg_outside -min 0    $reg_inputs
set_output_delay {*}$reg_outside -max 4000 $reg_outputs
set_output_delay {*}$reg_outside -min 0    $reg_outputs

# Scan chains 0 to 17 shift on clk and chain 18 on reg_clk. They get 20% of the
# period, because the tile chains reach the south edge over the tile rows.
set scan_core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
  scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]
  scan_in[17]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
  scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
  scan_out[16] scan_out[17]}]
set_input_delay  {*}$core_outside -max 2000 $scan_core_inputs
set_input_delay  {*}$core_outside -min 0    $scan_core_inputs
set_output_delay {*}$core_outside -max 2000 $scan_core_outputs
set_output_delay {*}$core_outside -min 0    $scan_core_outputs
set_input_delay  {*}$reg_outside  -max 2000 [get_ports {scan_in[18]}]
set_input_delay  {*}$reg_outside  -min 0    [get_ports {scan_in[18]}]
set_output_delay {*}$reg_outside  -max 2000 [get_ports {scan_out[18]}]
set_output_delay {*}$reg_outside  -min 0    [get_ports {scan_out[18]}]

# =============================================================================
# Register port crossing
# =============================================================================

# clk and reg_clk stay asynchronous in this mode, and no chain mixes them. The
# crossing paths keep the functional bound of 1176 ps, which is shorter than
# the time each synchroniser gives, and have no hold check, because the two
# edges have no fixed relation.

# The request level enters the core through u_request_sync.
set_max_delay 1176 -ignore_clock_latency \
  -from [get_cells {u_reg_port.request_level*}] \
  -to [get_pins {u_reg_port.u_request_sync.first_stage*/D}]
set_false_path -hold \
  -from [get_cells {u_reg_port.request_level*}] \
  -to [get_pins {u_reg_port.u_request_sync.first_stage*/D}]

# The acknowledge and interrupt levels return through u_ack_sync and
# u_irq_sync.
set_max_delay 1176 -ignore_clock_latency \
  -from [get_cells {u_reg_port.ack_level* u_reg_port.irq_level*}] \
  -to [get_pins {u_reg_port.u_ack_sync.first_stage*/D u_reg_port.u_irq_sync.first_stage*/D}]
set_false_path -hold \
  -from [get_cells {u_reg_port.ack_level* u_reg_port.irq_level*}] \
  -to [get_pins {u_reg_port.u_ack_sync.first_stage*/D u_reg_port.u_irq_sync.first_stage*/D}]

# Write flag, address and write data are loaded with the request level and
# held until the request falls. The core reads them only after the level has
# passed both synchroniser stages, so they are settled by then.
set_max_delay 1176 -ignore_clock_latency \
  -from [get_cells {u_reg_port.request_we* u_reg_port.request_word* u_reg_port.request_wdata*}] \
  -to [get_clocks clk]
set_false_path -hold \
  -from [get_cells {u_reg_port.request_we* u_reg_port.request_word* u_reg_port.request_wdata*}] \
  -to [get_clocks clk]

# Read data is loaded in the core one clk cycle before the acknowledge level
# rises and held while it is high. reg_rdata takes it only after that level
# has passed u_ack_sync.
set_max_delay 1176 -ignore_clock_latency \
  -from [get_cells {u_reg_port.read_hold*}] \
  -to [get_cells {u_reg_port.reg_rdata*}]
set_false_path -hold \
  -from [get_cells {u_reg_port.read_hold*}] \
  -to [get_cells {u_reg_port.reg_rdata*}]
