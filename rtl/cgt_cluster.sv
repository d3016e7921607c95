// -----------------------------------------------------------------------------
// cgt_cluster.sv
// Eight-tile conjugate-gradient cluster with its spine
// -----------------------------------------------------------------------------

module cgt_cluster (
  input  logic         clk,
  input  logic         rst_n,

  // register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,

  // NoC load and unload
  input  logic         noc_in_valid,
  output logic         noc_in_ready,
  input  logic [255:0] noc_in_data,
  output logic         noc_out_valid,
  input  logic         noc_out_ready,
  output logic [255:0] noc_out_data,

  // west halo link
  output logic         halo_w_tx_up,
  output logic         halo_w_tx_valid,
  output logic         halo_w_tx_row,
  output logic [63:0]  halo_w_tx_data,
  input  logic         halo_w_tx_credit,
  input  logic         halo_w_rx_up,
  input  logic         halo_w_rx_valid,
  input  logic         halo_w_rx_row,
  input  logic [63:0]  halo_w_rx_data,
  output logic         halo_w_rx_credit,

  // east halo link
  output logic         halo_e_tx_up,
  output logic         halo_e_tx_valid,
  output logic         halo_e_tx_row,
  output logic [63:0]  halo_e_tx_data,
  input  logic         halo_e_tx_credit,
  input  logic         halo_e_rx_up,
  input  logic         halo_e_rx_valid,
  input  logic         halo_e_rx_row,
  input  logic [63:0]  halo_e_rx_data,
  output logic         halo_e_rx_credit,

  // reduction link
  output logic         red_tx_valid,
  output logic [63:0]  red_tx_data,
  input  logic         red_rx_valid,
  input  logic [63:0]  red_rx_data,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic       core_port_rst_n;
  logic       core_rst_n;
  logic       reg_port_rst_n;
  logic       reg_rst_n_internal;
  logic [3:0] tile_rst_n;

  cgt_reset_sync u_reset_core (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .scan_mode   (scan_mode),
    .port_rst_n  (core_port_rst_n),
    .rst_n       (core_rst_n)
  );

  cgt_reset_sync u_reset_reg (
    .clk         (reg_clk),
    .reset_pin_n (reg_rst_n),
    .scan_mode   (scan_mode),
    .port_rst_n  (reg_port_rst_n),
    .rst_n       (reg_rst_n_internal)
  );

  // One stage a column to every tile, which delays it once more inside
  cgt_spine_stage #(.WIDTH(1)) u_spine_reset_0 (.clk(clk), .stage_in(core_port_rst_n), .stage_out(tile_rst_n[0]));
  cgt_spine_stage #(.WIDTH(1)) u_spine_reset_1 (.clk(clk), .stage_in(core_port_rst_n), .stage_out(tile_rst_n[1]));
  cgt_spine_stage #(.WIDTH(1)) u_spine_reset_2 (.clk(clk), .stage_in(core_port_rst_n), .stage_out(tile_rst_n[2]));
  cgt_spine_stage #(.WIDTH(1)) u_spine_reset_3 (.clk(clk), .stage_in(core_port_rst_n), .stage_out(tile_rst_n[3]));

  // ===========================================================================
  // Registers and commands
  // ===========================================================================

  logic        ctrl_x0_zero;
  logic        ctrl_loopback;
  logic        ctrl_west_boundary;
  logic        ctrl_east_boundary;
  logic [31:0] tol;
  logic [15:0] max_iter;
  logic [2:0]  xfer_plane;
  logic        xfer_row;
  logic [7:0]  xfer_first;
  logic [7:0]  xfer_count;
  logic        cmd_valid;
  logic        cmd_start;
  logic        cmd_load;
  logic        cmd_unload;
  logic        solve_busy;
  logic        xfer_busy;
  logic        start_pending;
  logic        status_clear;
  logic [6:0]  status_set;
  logic [15:0] iter;
  logic [31:0] result_g;
  logic [31:0] result_d;
  logic [31:0] alpha;
  logic [31:0] beta;
  logic [15:0] perf_sweep;
  logic [15:0] perf_reduction;
  logic [15:0] perf_iteration;
  logic [1:0]  partner_up;

  cgt_reg_port u_reg_port (
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n_internal),
    .reg_port_rst_n     (reg_port_rst_n),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .reg_irq            (reg_irq),
    .clk                (clk),
    .rst_n              (core_rst_n),
    .port_rst_n         (core_port_rst_n),
    .ctrl_x0_zero       (ctrl_x0_zero),
    .ctrl_loopback      (ctrl_loopback),
    .ctrl_west_boundary (ctrl_west_boundary),
    .ctrl_east_boundary (ctrl_east_boundary),
    .tol                (tol),
    .max_iter           (max_iter),
    .xfer_plane         (xfer_plane),
    .xfer_row           (xfer_row),
    .xfer_first         (xfer_first),
    .xfer_count         (xfer_count),
    .cmd_valid          (cmd_valid),
    .cmd_start          (cmd_start),
    .cmd_load           (cmd_load),
    .cmd_unload         (cmd_unload),
    .solve_busy         (solve_busy),
    .xfer_busy          (xfer_busy),
    .start_pending      (start_pending),
    .west_up            (partner_up[0]),
    .east_up            (partner_up[1]),
    .status_clear       (status_clear),
    .status_set         (status_set),
    .iter               (iter),
    .result_g           (result_g),
    .result_d           (result_d),
    .alpha              (alpha),
    .beta               (beta),
    .perf_sweep         (perf_sweep),
    .perf_reduction     (perf_reduction),
    .perf_iteration     (perf_iteration)
  );

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  logic             load_start;
  logic             unload_start;
  logic             tile_start;
  logic [1:0]       tile_kind;
  logic             tile_halo_plane;
  logic             tile_stop;
  logic             boundary_west;
  logic             boundary_east;
  logic [7:0]       tile_sweep_done;
  logic [7:0]       tile_busy;
  logic [7:0]       tile_drained;
  logic [7:0]       tile_nonfinite;
  logic [7:0][15:0] tile_sweep_cycles;
  logic [7:0]       spine_sweep_done;
  logic [7:0]       spine_busy;
  logic [7:0]       spine_drained;
  logic [7:0]       spine_nonfinite;
  logic [7:0][15:0] spine_sweep_cycles;
  logic [1:0]       link_down;
  logic [1:0]       link_idle;
  logic             collector_clear;
  logic             collector_captured;
  logic             collector_idle;
  logic             reduction_valid;
  logic [63:0]      reduction_sums;
  logic             solve_start;
  logic             sums_valid;
  logic [31:0]      tol_captured;
  logic             at_limit;
  logic             decision_valid;
  logic [1:0]       decision;
  logic             scalar_valid;

  cgt_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .cmd_valid          (cmd_valid),
    .cmd_start          (cmd_start),
    .cmd_load           (cmd_load),
    .cmd_unload         (cmd_unload),
    .xfer_plane         (xfer_plane),
    .ctrl_x0_zero       (ctrl_x0_zero),
    .ctrl_loopback      (ctrl_loopback),
    .ctrl_west_boundary (ctrl_west_boundary),
    .ctrl_east_boundary (ctrl_east_boundary),
    .tol                (tol),
    .max_iter           (max_iter),
    .load_start         (load_start),
    .unload_start       (unload_start),
    .xfer_busy          (xfer_busy),
    .tile_start         (tile_start),
    .tile_kind          (tile_kind),
    .tile_halo_plane    (tile_halo_plane),
    .tile_stop          (tile_stop),
    .boundary_west      (boundary_west),
    .boundary_east      (boundary_east),
    .tile_sweep_done    (spine_sweep_done),
    .tile_busy          (spine_busy),
    .tile_drained       (spine_drained),
    .tile_nonfinite     (spine_nonfinite),
    .tile_sweep_cycles  (spine_sweep_cycles),
    .link_down          (link_down),
    .partner_up         (partner_up),
    .link_idle          (link_idle),
    .collector_clear    (collector_clear),
    .collector_captured (collector_captured),
    .collector_valid    (red_tx_valid),
    .collector_sums     (red_tx_data),
    .collector_idle     (collector_idle),
    .reduction_valid    (reduction_valid),
    .reduction_sums     (reduction_sums),
    .solve_start        (solve_start),
    .sums_valid         (sums_valid),
    .result_g           (result_g),
    .result_d           (result_d),
    .tol_captured       (tol_captured),
    .at_limit           (at_limit),
    .decision_valid     (decision_valid),
    .decision           (decision),
    .scalar_valid       (scalar_valid),
    .solve_busy         (solve_busy),
    .start_pending      (start_pending),
    .status_clear       (status_clear),
    .status_set         (status_set),
    .iter               (iter),
    .perf_sweep         (perf_sweep),
    .perf_reduction     (perf_reduction),
    .perf_iteration     (perf_iteration)
  );

  // ===========================================================================
  // Scalar unit and broadcast
  // ===========================================================================

  cgt_scalar_unit u_scalar_unit (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .solve_start    (solve_start),
    .sums_valid     (sums_valid),
    .sums_g         (result_g),
    .sums_d         (result_d),
    .tol            (tol_captured),
    .at_limit       (at_limit),
    .decision_valid (decision_valid),
    .decision       (decision),
    .alpha          (alpha),
    .beta           (beta)
  );

  // Result register, column stage, tile input flop, scalar register: 3 cycles
  logic [3:0]       column_scalar_valid;
  logic [3:0][31:0] column_alpha;
  logic [3:0][31:0] column_beta;

  cgt_spine_stage #(.WIDTH(65)) u_spine_scalar_0 (
    .clk       (clk),
    .stage_in  ({scalar_valid, alpha, beta}),
    .stage_out ({column_scalar_valid[0], column_alpha[0], column_beta[0]})
  );

  cgt_spine_stage #(.WIDTH(65)) u_spine_scalar_1 (
    .clk       (clk),
    .stage_in  ({scalar_valid, alpha, beta}),
    .stage_out ({column_scalar_valid[1], column_alpha[1], column_beta[1]})
  );

  cgt_spine_stage #(.WIDTH(65)) u_spine_scalar_2 (
    .clk       (clk),
    .stage_in  ({scalar_valid, alpha, beta}),
    .stage_out ({column_scalar_valid[2], column_alpha[2], column_beta[2]})
  );

  cgt_spine_stage #(.WIDTH(65)) u_spine_scalar_3 (
    .clk       (clk),
    .stage_in  ({scalar_valid, alpha, beta}),
    .stage_out ({column_scalar_valid[3], column_alpha[3], column_beta[3]})
  );

  // ===========================================================================
  // Tile control
  // ===========================================================================

  logic [3:0]       column_start;
  logic [3:0][1:0]  column_kind;
  logic [3:0]       column_halo_plane;
  logic [3:0]       column_stop;
  logic             column_boundary_west;
  logic             column_boundary_east;
  logic             column_link_down_west;
  logic             column_link_down_east;
  logic [7:0][3:0]  tile_boundary;
  logic [7:0][1:0]  tile_link_down;

  cgt_spine_stage #(.WIDTH(7)) u_spine_ctrl_0 (
    .clk       (clk),
    .stage_in  ({tile_start, tile_kind, tile_halo_plane, tile_stop, boundary_west, link_down[0]}),
    .stage_out ({column_start[0], column_kind[0], column_halo_plane[0], column_stop[0], column_boundary_west, column_link_down_west})
  );

  cgt_spine_stage #(.WIDTH(5)) u_spine_ctrl_1 (
    .clk       (clk),
    .stage_in  ({tile_start, tile_kind, tile_halo_plane, tile_stop}),
    .stage_out ({column_start[1], column_kind[1], column_halo_plane[1], column_stop[1]})
  );

  cgt_spine_stage #(.WIDTH(5)) u_spine_ctrl_2 (
    .clk       (clk),
    .stage_in  ({tile_start, tile_kind, tile_halo_plane, tile_stop}),
    .stage_out ({column_start[2], column_kind[2], column_halo_plane[2], column_stop[2]})
  );

  cgt_spine_stage #(.WIDTH(7)) u_spine_ctrl_3 (
    .clk       (clk),
    .stage_in  ({tile_start, tile_kind, tile_halo_plane, tile_stop, boundary_east, link_down[1]}),
    .stage_out ({column_start[3], column_kind[3], column_halo_plane[3], column_stop[3], column_boundary_east, column_link_down_east})
  );

  // Boundary bits west, east, spine and far, the far edge being the domain boundary
  assign tile_boundary[0] = {1'b1, 1'b0, 1'b0, column_boundary_west};
  assign tile_boundary[1] = 4'b1000;
  assign tile_boundary[2] = 4'b1000;
  assign tile_boundary[3] = {1'b1, 1'b0, column_boundary_east, 1'b0};
  assign tile_boundary[4] = {1'b1, 1'b0, 1'b0, column_boundary_west};
  assign tile_boundary[5] = 4'b1000;
  assign tile_boundary[6] = 4'b1000;
  assign tile_boundary[7] = {1'b1, 1'b0, column_boundary_east, 1'b0};

  assign tile_link_down[0] = {1'b0, column_link_down_west};
  assign tile_link_down[1] = 2'b00;
  assign tile_link_down[2] = 2'b00;
  assign tile_link_down[3] = {column_link_down_east, 1'b0};
  assign tile_link_down[4] = {1'b0, column_link_down_west};
  assign tile_link_down[5] = 2'b00;
  assign tile_link_down[6] = 2'b00;
  assign tile_link_down[7] = {column_link_down_east, 1'b0};

  // ===========================================================================
  // Tile status
  // ===========================================================================

  // One stage a tile in its column's part of the spine, ahead of the sequencer

  cgt_spine_stage #(.WIDTH(20)) u_spine_status_0 (
    .clk       (clk),
    .stage_in  ({tile_busy[0], tile_sweep_done[0], tile_drained[0], tile_nonfinite[0], tile_sweep_cycles[0]}),
    .stage_out ({spine_busy[0], spine_sweep_done[0], spine_drained[0], spine_nonfinite[0], spine_sweep_cycles[0]})
  );

  cgt_spine_stage #(.WIDTH(20)) u_spine_status_1 (
    .clk       (clk),
    .stage_in  ({tile_busy[1], tile_sweep_done[1], tile_drained[1], tile_nonfinite[1], tile_sweep_cycles[1]}),
    .stage_out ({spine_busy[1], spine_sweep_done[1], spine_drained[1], spine_nonfinite[1], spine_sweep_cycles[1]})
  );

  cgt_spine_stage #(.WIDTH(20)) u_spine_status_2 (
    .clk       (clk),
    .stage_in  ({tile_busy[2], tile_sweep_done[2], tile_drained[2], tile_nonfinite[2], tile_sweep_cycles[2]}),
    .stage_out ({spine_busy[2], spine_sweep_done[2], spine_drained[2], spine_nonfinite[2], spine_sweep_cycles[2]})
  );

  cgt_spine_stage #(.WIDTH(20)) u_spine_status_3 (
    .clk       (clk),
    .stage_in  ({tile_busy[3], tile_sweep_done[3], tile_drained[3], tile_nonfinite[3], tile_sweep_cycles[3]}),
    .stage_out ({spine_busy[3], spine_sweep_done[3], spine_drained[3], spine_nonfinite[3], spine_sweep_cycles[3]})
  );

  cgt_spine_stage #(.WIDTH(20)) u_spine_status_4 (
    .clk       (clk),
    .stage_in  ({tile_busy[4], tile_sweep_done[4], tile_drained[4], tile_nonfinite[4], tile_sweep_cycles[4]}),
    .stage_out ({spine_busy[4], spine_sweep_done[4], spine_drained[4], spine_nonfinite[4], spine_sweep_cycles[4]})
  );

  cgt_spine_stage #(.WIDTH(20)) u_spine_status_5 (
    .clk       (clk),
    .stage_in  ({tile_busy[5], tile_sweep_done[5], tile_drained[5], tile_nonfinite[5], tile_sweep_cycles[5]}),
    .stage_out ({spine_busy[5], spine_sweep_done[5], spine_drained[5], spine_nonfinite[5], spine_sweep_cycles[5]})
  );

  cgt_spine_stage #(.WIDTH(20)) u_spine_status_6 (
    .clk       (clk),
    .stage_in  ({tile_busy[6], tile_sweep_done[6], tile_drained[6], tile_nonfinite[6], tile_sweep_cycles[6]}),
    .stage_out ({spine_busy[6], spine_sweep_done[6], spine_drained[6], spine_nonfinite[6], spine_sweep_cycles[6]})
  );

  cgt_spine_stage #(.WIDTH(20)) u_spine_status_7 (
    .clk       (clk),
    .stage_in  ({tile_busy[7], tile_sweep_done[7], tile_drained[7], tile_nonfinite[7], tile_sweep_cycles[7]}),
    .stage_out ({spine_busy[7], spine_sweep_done[7], spine_drained[7], spine_nonfinite[7], spine_sweep_cycles[7]})
  );

  // ===========================================================================
  // Partial sums and reduction
  // ===========================================================================

  logic [7:0]       tile_psum_valid;
  logic [7:0][31:0] tile_psum_g;
  logic [7:0][31:0] tile_psum_d;
  logic [7:0]       spine_psum_valid;
  logic [7:0][31:0] spine_psum_g;
  logic [7:0][31:0] spine_psum_d;

  // Tile output flop, this stage, collector input register: 3 cycles
  cgt_spine_stage #(.WIDTH(65)) u_spine_psum_0 (
    .clk       (clk),
    .stage_in  ({tile_psum_valid[0], tile_psum_g[0], tile_psum_d[0]}),
    .stage_out ({spine_psum_valid[0], spine_psum_g[0], spine_psum_d[0]})
  );

  cgt_spine_stage #(.WIDTH(65)) u_spine_psum_1 (
    .clk       (clk),
    .stage_in  ({tile_psum_valid[1], tile_psum_g[1], tile_psum_d[1]}),
    .stage_out ({spine_psum_valid[1], spine_psum_g[1], spine_psum_d[1]})
  );

  cgt_spine_stage #(.WIDTH(65)) u_spine_psum_2 (
    .clk       (clk),
    .stage_in  ({tile_psum_valid[2], tile_psum_g[2], tile_psum_d[2]}),
    .stage_out ({spine_psum_valid[2], spine_psum_g[2], spine_psum_d[2]})
  );

  cgt_spine_stage #(.WIDTH(65)) u_spine_psum_3 (
    .clk       (clk),
    .stage_in  ({tile_psum_valid[3], tile_psum_g[3], tile_psum_d[3]}),
    .stage_out ({spine_psum_valid[3], spine_psum_g[3], spine_psum_d[3]})
  );

  cgt_spine_stage #(.WIDTH(65)) u_spine_psum_4 (
    .clk       (clk),
    .stage_in  ({tile_psum_valid[4], tile_psum_g[4], tile_psum_d[4]}),
    .stage_out ({spine_psum_valid[4], spine_psum_g[4], spine_psum_d[4]})
  );

  cgt_spine_stage #(.WIDTH(65)) u_spine_psum_5 (
    .clk       (clk),
    .stage_in  ({tile_psum_valid[5], tile_psum_g[5], tile_psum_d[5]}),
    .stage_out ({spine_psum_valid[5], spine_psum_g[5], spine_psum_d[5]})
  );

  cgt_spine_stage #(.WIDTH(65)) u_spine_psum_6 (
    .clk       (clk),
    .stage_in  ({tile_psum_valid[6], tile_psum_g[6], tile_psum_d[6]}),
    .stage_out ({spine_psum_valid[6], spine_psum_g[6], spine_psum_d[6]})
  );

  cgt_spine_stage #(.WIDTH(65)) u_spine_psum_7 (
    .clk       (clk),
    .stage_in  ({tile_psum_valid[7], tile_psum_g[7], tile_psum_d[7]}),
    .stage_out ({spine_psum_valid[7], spine_psum_g[7], spine_psum_d[7]})
  );

  cgt_collector u_collector (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (core_port_rst_n),
    .scan_en      (scan_en),
    .clear        (collector_clear),
    .psum_valid   (spine_psum_valid),
    .psum_g       (spine_psum_g),
    .psum_d       (spine_psum_d),
    .red_tx_valid (red_tx_valid),
    .red_tx_data  (red_tx_data),
    .all_captured (collector_captured),
    .idle         (collector_idle)
  );

  // Input register of the reduction link
  cgt_spine_stage #(.WIDTH(65)) u_spine_reduction (
    .clk       (clk),
    .stage_in  ({red_rx_valid, red_rx_data}),
    .stage_out ({reduction_valid, reduction_sums})
  );

  // ===========================================================================
  // NoC port
  // ===========================================================================

  logic [7:0]       plane_valid;
  logic [3:0]       plane_we;
  logic [3:0][2:0]  plane_sel;
  logic [3:0][7:0]  plane_addr;
  logic [3:0][63:0] plane_wdata;
  logic [7:0]       plane_rvalid;
  logic [7:0][63:0] plane_rdata;
  logic [7:0]       tile_plane_rvalid;
  logic [7:0][63:0] tile_plane_rdata;

  // Read data stages, one a tile, beside the column's lane
  cgt_spine_stage #(.WIDTH(65)) u_spine_plane_0 (
    .clk       (clk),
    .stage_in  ({tile_plane_rvalid[0], tile_plane_rdata[0]}),
    .stage_out ({plane_rvalid[0], plane_rdata[0]})
  );

  cgt_spine_stage #(.WIDTH(65)) u_spine_plane_1 (
    .clk       (clk),
    .stage_in  ({tile_plane_rvalid[1], tile_plane_rdata[1]}),
    .stage_out ({plane_rvalid[1], plane_rdata[1]})
  );

  cgt_spine_stage #(.WIDTH(65)) u_spine_plane_2 (
    .clk       (clk),
    .stage_in  ({tile_plane_rvalid[2], tile_plane_rdata[2]}),
    .stage_out ({plane_rvalid[2], plane_rdata[2]})
  );

  cgt_spine_stage #(.WIDTH(65)) u_spine_plane_3 (
    .clk       (clk),
    .stage_in  ({tile_plane_rvalid[3], tile_plane_rdata[3]}),
    .stage_out ({plane_rvalid[3], plane_rdata[3]})
  );

  cgt_spine_stage #(.WIDTH(65)) u_spine_plane_4 (
    .clk       (clk),
    .stage_in  ({tile_plane_rvalid[4], tile_plane_rdata[4]}),
    .stage_out ({plane_rvalid[4], plane_rdata[4]})
  );

  cgt_spine_stage #(.WIDTH(65)) u_spine_plane_5 (
    .clk       (clk),
    .stage_in  ({tile_plane_rvalid[5], tile_plane_rdata[5]}),
    .stage_out ({plane_rvalid[5], plane_rdata[5]})
  );

  cgt_spine_stage #(.WIDTH(65)) u_spine_plane_6 (
    .clk       (clk),
    .stage_in  ({tile_plane_rvalid[6], tile_plane_rdata[6]}),
    .stage_out ({plane_rvalid[6], plane_rdata[6]})
  );

  cgt_spine_stage #(.WIDTH(65)) u_spine_plane_7 (
    .clk       (clk),
    .stage_in  ({tile_plane_rvalid[7], tile_plane_rdata[7]}),
    .stage_out ({plane_rvalid[7], plane_rdata[7]})
  );

  cgt_noc_port u_noc_port (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (core_port_rst_n),
    .scan_en       (scan_en),
    .noc_in_valid  (noc_in_valid),
    .noc_in_ready  (noc_in_ready),
    .noc_in_data   (noc_in_data),
    .noc_out_valid (noc_out_valid),
    .noc_out_ready (noc_out_ready),
    .noc_out_data  (noc_out_data),
    .load_start    (load_start),
    .unload_start  (unload_start),
    .xfer_plane    (xfer_plane),
    .xfer_row      (xfer_row),
    .xfer_first    (xfer_first),
    .xfer_count    (xfer_count),
    .busy          (xfer_busy),
    .plane_valid   (plane_valid),
    .plane_we      (plane_we),
    .plane_sel     (plane_sel),
    .plane_addr    (plane_addr),
    .plane_wdata   (plane_wdata),
    .plane_rvalid  (plane_rvalid),
    .plane_rdata   (plane_rdata)
  );

  // ===========================================================================
  // Halo links
  // ===========================================================================

  logic [7:0]       west_tx_valid;
  logic [7:0][31:0] west_tx_data;
  logic [7:0]       west_tx_credit;
  logic [7:0]       west_rx_valid;
  logic [7:0][31:0] west_rx_data;
  logic [7:0]       west_rx_credit;
  logic [7:0]       east_tx_valid;
  logic [7:0][31:0] east_tx_data;
  logic [7:0]       east_tx_credit;
  logic [7:0]       east_rx_valid;
  logic [7:0][31:0] east_rx_data;
  logic [7:0]       east_rx_credit;
  logic [7:0]       spine_tx_valid;
  logic [7:0][31:0] spine_tx_data;
  logic [7:0]       spine_tx_credit;
  logic [7:0]       spine_rx_valid;
  logic [7:0][31:0] spine_rx_data;
  logic [7:0]       spine_rx_credit;
  logic [7:0]       unused_far_tx_valid;
  logic [7:0][31:0] unused_far_tx_data;
  logic [7:0]       unused_far_rx_credit;

  logic [1:0]       link_west_tx_credit;
  logic [1:0]       link_west_rx_valid;
  logic [63:0]      link_west_rx_data;
  logic [1:0]       link_east_tx_credit;
  logic [1:0]       link_east_rx_valid;
  logic [63:0]      link_east_rx_data;

  cgt_halo_link u_halo_link_w (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (core_port_rst_n),
    .boundary       (boundary_west),
    .link_tx_up     (halo_w_tx_up),
    .link_tx_valid  (halo_w_tx_valid),
    .link_tx_row    (halo_w_tx_row),
    .link_tx_data   (halo_w_tx_data),
    .link_tx_credit (halo_w_tx_credit),
    .link_rx_up     (halo_w_rx_up),
    .link_rx_valid  (halo_w_rx_valid),
    .link_rx_row    (halo_w_rx_row),
    .link_rx_data   (halo_w_rx_data),
    .link_rx_credit (halo_w_rx_credit),
    .tile_tx_valid  ({west_tx_valid[4], west_tx_valid[0]}),
    .tile_tx_data   ({west_tx_data[4], west_tx_data[0]}),
    .tile_tx_credit (link_west_tx_credit),
    .tile_rx_valid  (link_west_rx_valid),
    .tile_rx_data   (link_west_rx_data),
    .tile_rx_credit ({west_rx_credit[4], west_rx_credit[0]}),
    .link_down      (link_down[0]),
    .partner_up     (partner_up[0]),
    .idle           (link_idle[0])
  );

  cgt_halo_link u_halo_link_e (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (core_port_rst_n),
    .boundary       (boundary_east),
    .link_tx_up     (halo_e_tx_up),
    .link_tx_valid  (halo_e_tx_valid),
    .link_tx_row    (halo_e_tx_row),
    .link_tx_data   (halo_e_tx_data),
    .link_tx_credit (halo_e_tx_credit),
    .link_rx_up     (halo_e_rx_up),
    .link_rx_valid  (halo_e_rx_valid),
    .link_rx_row    (halo_e_rx_row),
    .link_rx_data   (halo_e_rx_data),
    .link_rx_credit (halo_e_rx_credit),
    .tile_tx_valid  ({east_tx_valid[7], east_tx_valid[3]}),
    .tile_tx_data   ({east_tx_data[7], east_tx_data[3]}),
    .tile_tx_credit (link_east_tx_credit),
    .tile_rx_valid  (link_east_rx_valid),
    .tile_rx_data   (link_east_rx_data),
    .tile_rx_credit ({east_rx_credit[7], east_rx_credit[3]}),
    .link_down      (link_down[1]),
    .partner_up     (partner_up[1]),
    .idle           (link_idle[1])
  );

  // ===========================================================================
  // Tile halo ports
  // ===========================================================================

  // East port of tile t to west port of tile t + 1 within a row, spine port
  // of tile c to spine port of tile c + 4, cluster links at the row ends
  for (genvar t = 0; t < 8; t++) begin : g_halo
    localparam int ROW    = t / 4;
    localparam int COLUMN = t % 4;

    if (COLUMN == 0) begin : g_west_link
      assign west_rx_valid[t]  = link_west_rx_valid[ROW];
      assign west_rx_data[t]   = link_west_rx_data[32*ROW +: 32];
      assign west_tx_credit[t] = link_west_tx_credit[ROW];
    end else begin : g_west_tile
      assign west_rx_valid[t]  = east_tx_valid[t-1];
      assign west_rx_data[t]   = east_tx_data[t-1];
      assign west_tx_credit[t] = east_rx_credit[t-1];
    end

    if (COLUMN == 3) begin : g_east_link
      assign east_rx_valid[t]  = link_east_rx_valid[ROW];
      assign east_rx_data[t]   = link_east_rx_data[32*ROW +: 32];
      assign east_tx_credit[t] = link_east_tx_credit[ROW];
    end else begin : g_east_tile
      assign east_rx_valid[t]  = west_tx_valid[t+1];
      assign east_rx_data[t]   = west_tx_data[t+1];
      assign east_tx_credit[t] = west_rx_credit[t+1];
    end

    assign spine_rx_valid[t]  = spine_tx_valid[(t+4) % 8];
    assign spine_rx_data[t]   = spine_tx_data[(t+4) % 8];
    assign spine_tx_credit[t] = spine_rx_credit[(t+4) % 8];
  end

  // ===========================================================================
  // Tiles
  // ===========================================================================

  // Chains 2t and 2t + 1 run through tile t. The flow stitches chains 16 to
  // 18 through the top's own flops, so they are tied off here.
  logic [2:0] unused_scan_in;

  assign scan_out[18:16] = 3'b000;
  assign unused_scan_in  = scan_in[18:16];

  cgt_tile u_tile_0 (
    .clk                  (clk),
    .rst_n                (tile_rst_n[0]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[1:0]),
    .scan_out             (scan_out[1:0]),
    .plane_valid          (plane_valid[0]),
    .plane_we             (plane_we[0]),
    .plane_sel            (plane_sel[0]),
    .plane_addr           (plane_addr[0]),
    .plane_wdata          (plane_wdata[0]),
    .plane_rvalid         (tile_plane_rvalid[0]),
    .plane_rdata          (tile_plane_rdata[0]),
    .ctrl_start           (column_start[0]),
    .ctrl_kind            (column_kind[0]),
    .ctrl_halo_plane      (column_halo_plane[0]),
    .ctrl_stop            (column_stop[0]),
    .ctrl_boundary        (tile_boundary[0]),
    .ctrl_link_down       (tile_link_down[0]),
    .ctrl_busy            (tile_busy[0]),
    .ctrl_sweep_done      (tile_sweep_done[0]),
    .ctrl_drained         (tile_drained[0]),
    .ctrl_nonfinite       (tile_nonfinite[0]),
    .ctrl_sweep_cycles    (tile_sweep_cycles[0]),
    .scalar_valid         (column_scalar_valid[0]),
    .scalar_alpha         (column_alpha[0]),
    .scalar_beta          (column_beta[0]),
    .psum_valid           (tile_psum_valid[0]),
    .psum_g               (tile_psum_g[0]),
    .psum_d               (tile_psum_d[0]),
    .halo_west_tx_valid   (west_tx_valid[0]),
    .halo_west_tx_data    (west_tx_data[0]),
    .halo_west_tx_credit  (west_tx_credit[0]),
    .halo_west_rx_valid   (west_rx_valid[0]),
    .halo_west_rx_data    (west_rx_data[0]),
    .halo_west_rx_credit  (west_rx_credit[0]),
    .halo_east_tx_valid   (east_tx_valid[0]),
    .halo_east_tx_data    (east_tx_data[0]),
    .halo_east_tx_credit  (east_tx_credit[0]),
    .halo_east_rx_valid   (east_rx_valid[0]),
    .halo_east_rx_data    (east_rx_data[0]),
    .halo_east_rx_credit  (east_rx_credit[0]),
    .halo_spine_tx_valid  (spine_tx_valid[0]),
    .halo_spine_tx_data   (spine_tx_data[0]),
    .halo_spine_tx_credit (spine_tx_credit[0]),
    .halo_spine_rx_valid  (spine_rx_valid[0]),
    .halo_spine_rx_data   (spine_rx_data[0]),
    .halo_spine_rx_credit (spine_rx_credit[0]),
    .halo_far_tx_valid    (unused_far_tx_valid[0]),
    .halo_far_tx_data     (unused_far_tx_data[0]),
    .halo_far_tx_credit   (1'b0),
    .halo_far_rx_valid    (1'b0),
    .halo_far_rx_data     (32'd0),
    .halo_far_rx_credit   (unused_far_rx_credit[0])
  );

  cgt_tile u_tile_1 (
    .clk                  (clk),
    .rst_n                (tile_rst_n[1]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[3:2]),
    .scan_out             (scan_out[3:2]),
    .plane_valid          (plane_valid[1]),
    .plane_we             (plane_we[1]),
    .plane_sel            (plane_sel[1]),
    .plane_addr           (plane_addr[1]),
    .plane_wdata          (plane_wdata[1]),
    .plane_rvalid         (tile_plane_rvalid[1]),
    .plane_rdata          (tile_plane_rdata[1]),
    .ctrl_start           (column_start[1]),
    .ctrl_kind            (column_kind[1]),
    .ctrl_halo_plane      (column_halo_plane[1]),
    .ctrl_stop            (column_stop[1]),
    .ctrl_boundary        (tile_boundary[1]),
    .ctrl_link_down       (tile_link_down[1]),
    .ctrl_busy            (tile_busy[1]),
    .ctrl_sweep_done      (tile_sweep_done[1]),
    .ctrl_drained         (tile_drained[1]),
    .ctrl_nonfinite       (tile_nonfinite[1]),
    .ctrl_sweep_cycles    (tile_sweep_cycles[1]),
    .scalar_valid         (column_scalar_valid[1]),
    .scalar_alpha         (column_alpha[1]),
    .scalar_beta          (column_beta[1]),
    .psum_valid           (tile_psum_valid[1]),
    .psum_g               (tile_psum_g[1]),
    .psum_d               (tile_psum_d[1]),
    .halo_west_tx_valid   (west_tx_valid[1]),
    .halo_west_tx_data    (west_tx_data[1]),
    .halo_west_tx_credit  (west_tx_credit[1]),
    .halo_west_rx_valid   (west_rx_valid[1]),
    .halo_west_rx_data    (west_rx_data[1]),
    .halo_west_rx_credit  (west_rx_credit[1]),
    .halo_east_tx_valid   (east_tx_valid[1]),
    .halo_east_tx_data    (east_tx_data[1]),
    .halo_east_tx_credit  (east_tx_credit[1]),
    .halo_east_rx_valid   (east_rx_valid[1]),
    .halo_east_rx_data    (east_rx_data[1]),
    .halo_east_rx_credit  (east_rx_credit[1]),
    .halo_spine_tx_valid  (spine_tx_valid[1]),
    .halo_spine_tx_data   (spine_tx_data[1]),
    .halo_spine_tx_credit (spine_tx_credit[1]),
    .halo_spine_rx_valid  (spine_rx_valid[1]),
    .halo_spine_rx_data   (spine_rx_data[1]),
    .halo_spine_rx_credit (spine_rx_credit[1]),
    .halo_far_tx_valid    (unused_far_tx_valid[1]),
    .halo_far_tx_data     (unused_far_tx_data[1]),
    .halo_far_tx_credit   (1'b0),
    .halo_far_rx_valid    (1'b0),
    .halo_far_rx_data     (32'd0),
    .halo_far_rx_credit   (unused_far_rx_credit[1])
  );

  cgt_tile u_tile_2 (
    .clk                  (clk),
    .rst_n                (tile_rst_n[2]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[5:4]),
    .scan_out             (scan_out[5:4]),
    .plane_valid          (plane_valid[2]),
    .plane_we             (plane_we[2]),
    .plane_sel            (plane_sel[2]),
    .plane_addr           (plane_addr[2]),
    .plane_wdata          (plane_wdata[2]),
    .plane_rvalid         (tile_plane_rvalid[2]),
    .plane_rdata          (tile_plane_rdata[2]),
    .ctrl_start           (column_start[2]),
    .ctrl_kind            (column_kind[2]),
    .ctrl_halo_plane      (column_halo_plane[2]),
    .ctrl_stop            (column_stop[2]),
    .ctrl_boundary        (tile_boundary[2]),
    .ctrl_link_down       (tile_link_down[2]),
    .ctrl_busy            (tile_busy[2]),
    .ctrl_sweep_done      (tile_sweep_done[2]),
    .ctrl_drained         (tile_drained[2]),
    .ctrl_nonfinite       (tile_nonfinite[2]),
    .ctrl_sweep_cycles    (tile_sweep_cycles[2]),
    .scalar_valid         (column_scalar_valid[2]),
    .scalar_alpha         (column_alpha[2]),
    .scalar_beta          (column_beta[2]),
    .psum_valid           (tile_psum_valid[2]),
    .psum_g               (tile_psum_g[2]),
    .psum_d               (tile_psum_d[2]),
    .halo_west_tx_valid   (west_tx_valid[2]),
    .halo_west_tx_data    (west_tx_data[2]),
    .halo_west_tx_credit  (west_tx_credit[2]),
    .halo_west_rx_valid   (west_rx_valid[2]),
    .halo_west_rx_data    (west_rx_data[2]),
    .halo_west_rx_credit  (west_rx_credit[2]),
    .halo_east_tx_valid   (east_tx_valid[2]),
    .halo_east_tx_data    (east_tx_data[2]),
    .halo_east_tx_credit  (east_tx_credit[2]),
    .halo_east_rx_valid   (east_rx_valid[2]),
    .halo_east_rx_data    (east_rx_data[2]),
    .halo_east_rx_credit  (east_rx_credit[2]),
    .halo_spine_tx_valid  (spine_tx_valid[2]),
    .halo_spine_tx_data   (spine_tx_data[2]),
    .halo_spine_tx_credit (spine_tx_credit[2]),
    .halo_spine_rx_valid  (spine_rx_valid[2]),
    .halo_spine_rx_data   (spine_rx_data[2]),
    .halo_spine_rx_credit (spine_rx_credit[2]),
    .halo_far_tx_valid    (unused_far_tx_valid[2]),
    .halo_far_tx_data     (unused_far_tx_data[2]),
    .halo_far_tx_credit   (1'b0),
    .halo_far_rx_valid    (1'b0),
    .halo_far_rx_data     (32'd0),
    .halo_far_rx_credit   (unused_far_rx_credit[2])
  );

  cgt_tile u_tile_3 (
    .clk                  (clk),
    .rst_n                (tile_rst_n[3]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[7:6]),
    .scan_out             (scan_out[7:6]),
    .plane_valid          (plane_valid[3]),
    .plane_we             (plane_we[3]),
    .plane_sel            (plane_sel[3]),
    .plane_addr           (plane_addr[3]),
    .plane_wdata          (plane_wdata[3]),
    .plane_rvalid         (tile_plane_rvalid[3]),
    .plane_rdata          (tile_plane_rdata[3]),
    .ctrl_start           (column_start[3]),
    .ctrl_kind            (column_kind[3]),
    .ctrl_halo_plane      (column_halo_plane[3]),
    .ctrl_stop            (column_stop[3]),
    .ctrl_boundary        (tile_boundary[3]),
    .ctrl_link_down       (tile_link_down[3]),
    .ctrl_busy            (tile_busy[3]),
    .ctrl_sweep_done      (tile_sweep_done[3]),
    .ctrl_drained         (tile_drained[3]),
    .ctrl_nonfinite       (tile_nonfinite[3]),
    .ctrl_sweep_cycles    (tile_sweep_cycles[3]),
    .scalar_valid         (column_scalar_valid[3]),
    .scalar_alpha         (column_alpha[3]),
    .scalar_beta          (column_beta[3]),
    .psum_valid           (tile_psum_valid[3]),
    .psum_g               (tile_psum_g[3]),
    .psum_d               (tile_psum_d[3]),
    .halo_west_tx_valid   (west_tx_valid[3]),
    .halo_west_tx_data    (west_tx_data[3]),
    .halo_west_tx_credit  (west_tx_credit[3]),
    .halo_west_rx_valid   (west_rx_valid[3]),
    .halo_west_rx_data    (west_rx_data[3]),
    .halo_west_rx_credit  (west_rx_credit[3]),
    .halo_east_tx_valid   (east_tx_valid[3]),
    .halo_east_tx_data    (east_tx_data[3]),
    .halo_east_tx_credit  (east_tx_credit[3]),
    .halo_east_rx_valid   (east_rx_valid[3]),
    .halo_east_rx_data    (east_rx_data[3]),
    .halo_east_rx_credit  (east_rx_credit[3]),
    .halo_spine_tx_valid  (spine_tx_valid[3]),
    .halo_spine_tx_data   (spine_tx_data[3]),
    .halo_spine_tx_credit (spine_tx_credit[3]),
    .halo_spine_rx_valid  (spine_rx_valid[3]),
    .halo_spine_rx_data   (spine_rx_data[3]),
    .halo_spine_rx_credit (spine_rx_credit[3]),
    .halo_far_tx_valid    (unused_far_tx_valid[3]),
    .halo_far_tx_data     (unused_far_tx_data[3]),
    .halo_far_tx_credit   (1'b0),
    .halo_far_rx_valid    (1'b0),
    .halo_far_rx_data     (32'd0),
    .halo_far_rx_credit   (unused_far_rx_credit[3])
  );

  cgt_tile u_tile_4 (
    .clk                  (clk),
    .rst_n                (tile_rst_n[0]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[9:8]),
    .scan_out             (scan_out[9:8]),
    .plane_valid          (plane_valid[4]),
    .plane_we             (plane_we[0]),
    .plane_sel            (plane_sel[0]),
    .plane_addr           (plane_addr[0]),
    .plane_wdata          (plane_wdata[0]),
    .plane_rvalid         (tile_plane_rvalid[4]),
    .plane_rdata          (tile_plane_rdata[4]),
    .ctrl_start           (column_start[0]),
    .ctrl_kind            (column_kind[0]),
    .ctrl_halo_plane      (column_halo_plane[0]),
    .ctrl_stop            (column_stop[0]),
    .ctrl_boundary        (tile_boundary[4]),
    .ctrl_link_down       (tile_link_down[4]),
    .ctrl_busy            (tile_busy[4]),
    .ctrl_sweep_done      (tile_sweep_done[4]),
    .ctrl_drained         (tile_drained[4]),
    .ctrl_nonfinite       (tile_nonfinite[4]),
    .ctrl_sweep_cycles    (tile_sweep_cycles[4]),
    .scalar_valid         (column_scalar_valid[0]),
    .scalar_alpha         (column_alpha[0]),
    .scalar_beta          (column_beta[0]),
    .psum_valid           (tile_psum_valid[4]),
    .psum_g               (tile_psum_g[4]),
    .psum_d               (tile_psum_d[4]),
    .halo_west_tx_valid   (west_tx_valid[4]),
    .halo_west_tx_data    (west_tx_data[4]),
    .halo_west_tx_credit  (west_tx_credit[4]),
    .halo_west_rx_valid   (west_rx_valid[4]),
    .halo_west_rx_data    (west_rx_data[4]),
    .halo_west_rx_credit  (west_rx_credit[4]),
    .halo_east_tx_valid   (east_tx_valid[4]),
    .halo_east_tx_data    (east_tx_data[4]),
    .halo_east_tx_credit  (east_tx_credit[4]),
    .halo_east_rx_valid   (east_rx_valid[4]),
    .halo_east_rx_data    (east_rx_data[4]),
    .halo_east_rx_credit  (east_rx_credit[4]),
    .halo_spine_tx_valid  (spine_tx_valid[4]),
    .halo_spine_tx_data   (spine_tx_data[4]),
    .halo_spine_tx_credit (spine_tx_credit[4]),
    .halo_spine_rx_valid  (spine_rx_valid[4]),
    .halo_spine_rx_data   (spine_rx_data[4]),
    .halo_spine_rx_credit (spine_rx_credit[4]),
    .halo_far_tx_valid    (unused_far_tx_valid[4]),
    .halo_far_tx_data     (unused_far_tx_data[4]),
    .halo_far_tx_credit   (1'b0),
    .halo_far_rx_valid    (1'b0),
    .halo_far_rx_data     (32'd0),
    .halo_far_rx_credit   (unused_far_rx_credit[4])
  );

  cgt_tile u_tile_5 (
    .clk                  (clk),
    .rst_n                (tile_rst_n[1]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[11:10]),
    .scan_out             (scan_out[11:10]),
    .plane_valid          (plane_valid[5]),
    .plane_we             (plane_we[1]),
    .plane_sel            (plane_sel[1]),
    .plane_addr           (plane_addr[1]),
    .plane_wdata          (plane_wdata[1]),
    .plane_rvalid         (tile_plane_rvalid[5]),
    .plane_rdata          (tile_plane_rdata[5]),
    .ctrl_start           (column_start[1]),
    .ctrl_kind            (column_kind[1]),
    .ctrl_halo_plane      (column_halo_plane[1]),
    .ctrl_stop            (column_stop[1]),
    .ctrl_boundary        (tile_boundary[5]),
    .ctrl_link_down       (tile_link_down[5]),
    .ctrl_busy            (tile_busy[5]),
    .ctrl_sweep_done      (tile_sweep_done[5]),
    .ctrl_drained         (tile_drained[5]),
    .ctrl_nonfinite       (tile_nonfinite[5]),
    .ctrl_sweep_cycles    (tile_sweep_cycles[5]),
    .scalar_valid         (column_scalar_valid[1]),
    .scalar_alpha         (column_alpha[1]),
    .scalar_beta          (column_beta[1]),
    .psum_valid           (tile_psum_valid[5]),
    .psum_g               (tile_psum_g[5]),
    .psum_d               (tile_psum_d[5]),
    .halo_west_tx_valid   (west_tx_valid[5]),
    .halo_west_tx_data    (west_tx_data[5]),
    .halo_west_tx_credit  (west_tx_credit[5]),
    .halo_west_rx_valid   (west_rx_valid[5]),
    .halo_west_rx_data    (west_rx_data[5]),
    .halo_west_rx_credit  (west_rx_credit[5]),
    .halo_east_tx_valid   (east_tx_valid[5]),
    .halo_east_tx_data    (east_tx_data[5]),
    .halo_east_tx_credit  (east_tx_credit[5]),
    .halo_east_rx_valid   (east_rx_valid[5]),
    .halo_east_rx_data    (east_rx_data[5]),
    .halo_east_rx_credit  (east_rx_credit[5]),
    .halo_spine_tx_valid  (spine_tx_valid[5]),
    .halo_spine_tx_data   (spine_tx_data[5]),
    .halo_spine_tx_credit (spine_tx_credit[5]),
    .halo_spine_rx_valid  (spine_rx_valid[5]),
    .halo_spine_rx_data   (spine_rx_data[5]),
    .halo_spine_rx_credit (spine_rx_credit[5]),
    .halo_far_tx_valid    (unused_far_tx_valid[5]),
    .halo_far_tx_data     (unused_far_tx_data[5]),
    .halo_far_tx_credit   (1'b0),
    .halo_far_rx_valid    (1'b0),
    .halo_far_rx_data     (32'd0),
    .halo_far_rx_credit   (unused_far_rx_credit[5])
  );

  cgt_tile u_tile_6 (
    .clk                  (clk),
    .rst_n                (tile_rst_n[2]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[13:12]),
    .scan_out             (scan_out[13:12]),
    .plane_valid          (plane_valid[6]),
    .plane_we             (plane_we[2]),
    .plane_sel            (plane_sel[2]),
    .plane_addr           (plane_addr[2]),
    .plane_wdata          (plane_wdata[2]),
    .plane_rvalid         (tile_plane_rvalid[6]),
    .plane_rdata          (tile_plane_rdata[6]),
    .ctrl_start           (column_start[2]),
    .ctrl_kind            (column_kind[2]),
    .ctrl_halo_plane      (column_halo_plane[2]),
    .ctrl_stop            (column_stop[2]),
    .ctrl_boundary        (tile_boundary[6]),
    .ctrl_link_down       (tile_link_down[6]),
    .ctrl_busy            (tile_busy[6]),
    .ctrl_sweep_done      (tile_sweep_done[6]),
    .ctrl_drained         (tile_drained[6]),
    .ctrl_nonfinite       (tile_nonfinite[6]),
    .ctrl_sweep_cycles    (tile_sweep_cycles[6]),
    .scalar_valid         (column_scalar_valid[2]),
    .scalar_alpha         (column_alpha[2]),
    .scalar_beta          (column_beta[2]),
    .psum_valid           (tile_psum_valid[6]),
    .psum_g               (tile_psum_g[6]),
    .psum_d               (tile_psum_d[6]),
    .halo_west_tx_valid   (west_tx_valid[6]),
    .halo_west_tx_data    (west_tx_data[6]),
    .halo_west_tx_credit  (west_tx_credit[6]),
    .halo_west_rx_valid   (west_rx_valid[6]),
    .halo_west_rx_data    (west_rx_data[6]),
    .halo_west_rx_credit  (west_rx_credit[6]),
    .halo_east_tx_valid   (east_tx_valid[6]),
    .halo_east_tx_data    (east_tx_data[6]),
    .halo_east_tx_credit  (east_tx_credit[6]),
    .halo_east_rx_valid   (east_rx_valid[6]),
    .halo_east_rx_data    (east_rx_data[6]),
    .halo_east_rx_credit  (east_rx_credit[6]),
    .halo_spine_tx_valid  (spine_tx_valid[6]),
    .halo_spine_tx_data   (spine_tx_data[6]),
    .halo_spine_tx_credit (spine_tx_credit[6]),
    .halo_spine_rx_valid  (spine_rx_valid[6]),
    .halo_spine_rx_data   (spine_rx_data[6]),
    .halo_spine_rx_credit (spine_rx_credit[6]),
    .halo_far_tx_valid    (unused_far_tx_valid[6]),
    .halo_far_tx_data     (unused_far_tx_data[6]),
    .halo_far_tx_credit   (1'b0),
    .halo_far_rx_valid    (1'b0),
    .halo_far_rx_data     (32'd0),
    .halo_far_rx_credit   (unused_far_rx_credit[6])
  );

  cgt_tile u_tile_7 (
    .clk                  (clk),
    .rst_n                (tile_rst_n[3]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[15:14]),
    .scan_out             (scan_out[15:14]),
    .plane_valid          (plane_valid[7]),
    .plane_we             (plane_we[3]),
    .plane_sel            (plane_sel[3]),
    .plane_addr           (plane_addr[3]),
    .plane_wdata          (plane_wdata[3]),
    .plane_rvalid         (tile_plane_rvalid[7]),
    .plane_rdata          (tile_plane_rdata[7]),
    .ctrl_start           (column_start[3]),
    .ctrl_kind            (column_kind[3]),
    .ctrl_halo_plane      (column_halo_plane[3]),
    .ctrl_stop            (column_stop[3]),
    .ctrl_boundary        (tile_boundary[7]),
    .ctrl_link_down       (tile_link_down[7]),
    .ctrl_busy            (tile_busy[7]),
    .ctrl_sweep_done      (tile_sweep_done[7]),
    .ctrl_drained         (tile_drained[7]),
    .ctrl_nonfinite       (tile_nonfinite[7]),
    .ctrl_sweep_cycles    (tile_sweep_cycles[7]),
    .scalar_valid         (column_scalar_valid[3]),
    .scalar_alpha         (column_alpha[3]),
    .scalar_beta          (column_beta[3]),
    .psum_valid           (tile_psum_valid[7]),
    .psum_g               (tile_psum_g[7]),
    .psum_d               (tile_psum_d[7]),
    .halo_west_tx_valid   (west_tx_valid[7]),
    .halo_west_tx_data    (west_tx_data[7]),
    .halo_west_tx_credit  (west_tx_credit[7]),
    .halo_west_rx_valid   (west_rx_valid[7]),
    .halo_west_rx_data    (west_rx_data[7]),
    .halo_west_rx_credit  (west_rx_credit[7]),
    .halo_east_tx_valid   (east_tx_valid[7]),
    .halo_east_tx_data    (east_tx_data[7]),
    .halo_east_tx_credit  (east_tx_credit[7]),
    .halo_east_rx_valid   (east_rx_valid[7]),
    .halo_east_rx_data    (east_rx_data[7]),
    .halo_east_rx_credit  (east_rx_credit[7]),
    .halo_spine_tx_valid  (spine_tx_valid[7]),
    .halo_spine_tx_data   (spine_tx_data[7]),
    .halo_spine_tx_credit (spine_tx_credit[7]),
    .halo_spine_rx_valid  (spine_rx_valid[7]),
    .halo_spine_rx_data   (spine_rx_data[7]),
    .halo_spine_rx_credit (spine_rx_credit[7]),
    .halo_far_tx_valid    (unused_far_tx_valid[7]),
    .halo_far_tx_data     (unused_far_tx_data[7]),
    .halo_far_tx_credit   (1'b0),
    .halo_far_rx_valid    (1'b0),
    .halo_far_rx_data     (32'd0),
    .halo_far_rx_credit   (unused_far_rx_credit[7])
  );

endmodule
