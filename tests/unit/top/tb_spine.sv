// -----------------------------------------------------------------------------
// tb_spine.sv
// Unit testbench of the sequencer and NoC port with tile models
// -----------------------------------------------------------------------------

module tb_spine;

  localparam int CLK_HALF     = 588;
  localparam int REG_CLK_HALF = 5000;
  localparam int ACCESS_LIMIT = 400;
  localparam int REPLY_DELAY  = 64;

  localparam logic [15:0] ADDR_CTRL           = 16'h04;
  localparam logic [15:0] ADDR_CMD            = 16'h08;
  localparam logic [15:0] ADDR_STATUS         = 16'h0c;
  localparam logic [15:0] ADDR_TOL            = 16'h10;
  localparam logic [15:0] ADDR_MAX_ITER       = 16'h14;
  localparam logic [15:0] ADDR_ITER           = 16'h18;
  localparam logic [15:0] ADDR_XFER           = 16'h1c;
  localparam logic [15:0] ADDR_RESULT_G       = 16'h20;
  localparam logic [15:0] ADDR_RESULT_D       = 16'h24;
  localparam logic [15:0] ADDR_ALPHA          = 16'h28;
  localparam logic [15:0] ADDR_BETA           = 16'h2c;
  localparam logic [15:0] ADDR_PERF_SWEEP     = 16'h30;
  localparam logic [15:0] ADDR_PERF_REDUCTION = 16'h34;
  localparam logic [15:0] ADDR_PERF_ITERATION = 16'h38;

  localparam logic [31:0] CTRL_X0_ZERO  = 32'h01;
  localparam logic [31:0] CTRL_LOOPBACK = 32'h02;
  localparam logic [31:0] CTRL_WEST     = 32'h04;
  localparam logic [31:0] CTRL_EAST     = 32'h08;

  localparam logic [31:0] CMD_START  = 32'h1;
  localparam logic [31:0] CMD_LOAD   = 32'h2;
  localparam logic [31:0] CMD_UNLOAD = 32'h4;

  localparam logic [31:0] STATUS_BUSY          = 32'h0001;
  localparam logic [31:0] STATUS_XFER_BUSY     = 32'h0002;
  localparam logic [31:0] STATUS_START_PENDING = 32'h0004;
  localparam logic [31:0] STATUS_DONE          = 32'h0100;
  localparam logic [31:0] STATUS_CONVERGED     = 32'h0200;
  localparam logic [31:0] STATUS_LIMIT         = 32'h0400;
  localparam logic [31:0] STATUS_BREAKDOWN     = 32'h0800;
  localparam logic [31:0] STATUS_LINK_LOST     = 32'h1000;
  localparam logic [31:0] STATUS_NONFINITE     = 32'h2000;
  localparam logic [31:0] STATUS_CMD_ERROR     = 32'h4000;
  localparam logic [31:0] STATUS_OUTCOME       = 32'h7f00;

  int     errors = 0;
  int     seed   = 1;
  string  test   = "all";
  longint cycle  = 0;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  initial begin
    int phase;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    phase = $urandom(seed) % (2 * REG_CLK_HALF);
    #(phase + 1);
    forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
  end

  initial begin
    #(37);
    forever #(CLK_HALF) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic core_port_rst_n;
  logic core_rst_n;
  logic reg_port_rst_n;
  logic reg_rst_n_internal;
  logic tile_rst_n;

  cgt_reset_sync u_reset_core (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .scan_mode   (1'b0),
    .port_rst_n  (core_port_rst_n),
    .rst_n       (core_rst_n)
  );

  cgt_reset_sync u_reset_reg (
    .clk         (reg_clk),
    .reset_pin_n (reg_rst_n),
    .scan_mode   (1'b0),
    .port_rst_n  (reg_port_rst_n),
    .rst_n       (reg_rst_n_internal)
  );

  always_ff @(posedge clk) begin
    tile_rst_n <= core_port_rst_n;
  end

  // ===========================================================================
  // Spine units
  // ===========================================================================

  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [15:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;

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
  logic [1:0]  partner_up = 2'b11;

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
  logic [1:0]       link_down;
  logic             collector_clear;
  logic             collector_captured;
  logic             collector_idle;
  logic             red_tx_valid;
  logic [63:0]      red_tx_data;
  logic             red_rx_valid = 1'b0;
  logic [63:0]      red_rx_data  = '0;
  logic             reduction_valid;
  logic [63:0]      reduction_sums;
  logic             solve_start;
  logic             sums_valid;
  logic [31:0]      tol_captured;
  logic             at_limit;
  logic             decision_valid;
  logic [1:0]       decision;
  logic             scalar_valid;

  // Links as the halo link reports them
  assign link_down = {!boundary_east & !partner_up[1], !boundary_west & !partner_up[0]};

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
    .tile_sweep_done    (tile_sweep_done),
    .tile_busy          (tile_busy),
    .tile_drained       (tile_drained),
    .tile_nonfinite     (tile_nonfinite),
    .tile_sweep_cycles  (tile_sweep_cycles),
    .link_down          (link_down),
    .partner_up         (partner_up),
    .link_idle          (2'b11),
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

  logic             column_start;
  logic [1:0]       column_kind;
  logic             column_halo_plane;
  logic             column_stop;
  logic             column_scalar_valid;
  logic [31:0]      column_alpha;
  logic [31:0]      column_beta;
  logic [7:0]       tile_psum_valid;
  logic [7:0][31:0] tile_psum_g;
  logic [7:0][31:0] tile_psum_d;
  logic [7:0]       spine_psum_valid;
  logic [7:0][31:0] spine_psum_g;
  logic [7:0][31:0] spine_psum_d;

  cgt_spine_stage #(.WIDTH(5)) u_spine_ctrl (
    .clk       (clk),
    .stage_in  ({tile_start, tile_kind, tile_halo_plane, tile_stop}),
    .stage_out ({column_start, column_kind, column_halo_plane, column_stop})
  );

  cgt_spine_stage #(.WIDTH(65)) u_spine_scalar (
    .clk       (clk),
    .stage_in  ({scalar_valid, alpha, beta}),
    .stage_out ({column_scalar_valid, column_alpha, column_beta})
  );

  cgt_spine_stage #(.WIDTH(520)) u_spine_psum (
    .clk       (clk),
    .stage_in  ({tile_psum_valid, tile_psum_g, tile_psum_d}),
    .stage_out ({spine_psum_valid, spine_psum_g, spine_psum_d})
  );

  cgt_spine_stage #(.WIDTH(65)) u_spine_reduction (
    .clk       (clk),
    .stage_in  ({red_rx_valid, red_rx_data}),
    .stage_out ({reduction_valid, reduction_sums})
  );

  cgt_collector u_collector (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (core_port_rst_n),
    .scan_en      (1'b0),
    .clear        (collector_clear),
    .psum_valid   (spine_psum_valid),
    .psum_g       (spine_psum_g),
    .psum_d       (spine_psum_d),
    .red_tx_valid (red_tx_valid),
    .red_tx_data  (red_tx_data),
    .all_captured (collector_captured),
    .idle         (collector_idle)
  );

  logic         noc_in_valid = 1'b0;
  logic         noc_in_ready;
  logic [255:0] noc_in_data  = '0;
  logic         noc_out_valid;
  logic         noc_out_ready = 1'b0;
  logic [255:0] noc_out_data;

  logic [7:0]       plane_valid;
  logic [3:0]       plane_we;
  logic [3:0][2:0]  plane_sel;
  logic [3:0][7:0]  plane_addr;
  logic [3:0][63:0] plane_wdata;
  logic [7:0]       plane_rvalid;
  logic [7:0][63:0] plane_rdata;

  cgt_noc_port u_noc_port (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (core_port_rst_n),
    .scan_en       (1'b0),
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
  // Tile models
  // ===========================================================================

  int          sweep_length    = 300;
  logic        zero_d          = 1'b0;
  logic        raise_nonfinite = 1'b0;
  longint      psum_register_cycle [8];
  longint      scalar_register_cycle [8];
  int          scalar_loads [8];
  logic [31:0] alpha_register [8];
  logic [31:0] beta_register [8];

  for (genvar t = 0; t < 8; t++) begin : g_tile
    tb_tile_model #(
      .TILE (t)
    ) u_tile (
      .clk                   (clk),
      .rst_n                 (tile_rst_n),
      .plane_valid           (plane_valid[t]),
      .plane_we              (plane_we[t%4]),
      .plane_sel             (plane_sel[t%4]),
      .plane_addr            (plane_addr[t%4]),
      .plane_wdata           (plane_wdata[t%4]),
      .plane_rvalid          (plane_rvalid[t]),
      .plane_rdata           (plane_rdata[t]),
      .ctrl_start            (column_start),
      .ctrl_kind             (column_kind),
      .ctrl_stop             (column_stop),
      .ctrl_busy             (tile_busy[t]),
      .ctrl_sweep_done       (tile_sweep_done[t]),
      .ctrl_drained          (tile_drained[t]),
      .ctrl_nonfinite        (tile_nonfinite[t]),
      .ctrl_sweep_cycles     (tile_sweep_cycles[t]),
      .scalar_valid          (column_scalar_valid),
      .scalar_alpha          (column_alpha),
      .scalar_beta           (column_beta),
      .psum_valid            (tile_psum_valid[t]),
      .psum_g                (tile_psum_g[t]),
      .psum_d                (tile_psum_d[t]),
      .sweep_length          (sweep_length),
      .zero_d                (zero_d),
      .raise_nonfinite       (raise_nonfinite && t == 5),
      .cycle                 (cycle),
      .psum_register_cycle   (psum_register_cycle[t]),
      .scalar_register_cycle (scalar_register_cycle[t]),
      .scalar_loads          (scalar_loads[t]),
      .alpha_register        (alpha_register[t]),
      .beta_register         (beta_register[t])
    );
  end

  // ===========================================================================
  // Sweep record and expected performance figures
  // ===========================================================================

  logic [1:0] kinds [$];
  logic       halo_planes [$];
  longint     last_psum_register;
  longint     last_scalar_register;
  longint     worst_reduction;
  longint     worst_iteration;
  int         stops;
  int         loads_before [8];

  always @(posedge clk) begin
    if (column_start) begin
      kinds.push_back(column_kind);
      halo_planes.push_back(column_halo_plane);
    end
    if (column_stop) begin
      stops++;
    end
  end

  // Figures at the tile ports, for comparison with the PERF registers
  always @(posedge clk) begin
    #(1);
    if (g_tile[0].u_tile.psum_valid) begin
      last_psum_register = 0;
      for (int t = 0; t < 8; t++) begin
        if (psum_register_cycle[t] > last_psum_register) begin
          last_psum_register = psum_register_cycle[t];
        end
      end
    end
    if (column_scalar_valid) begin
      // Tile input register on the next edge, scalar register on the one after
      if (cycle + 2 - last_psum_register > worst_reduction) begin
        worst_reduction = cycle + 2 - last_psum_register;
      end
      if (last_scalar_register != 0 && cycle + 2 - last_scalar_register > worst_iteration) begin
        worst_iteration = cycle + 2 - last_scalar_register;
      end
      last_scalar_register = cycle + 2;
    end
  end

  task automatic clear_record();
    kinds.delete();
    halo_planes.delete();
    stops                = 0;
    worst_reduction      = 0;
    worst_iteration      = 0;
    last_scalar_register = 0;
    for (int t = 0; t < 8; t++) begin
      loads_before[t] = scalar_loads[t];
    end
  endtask

  function automatic int broadcasts(int tile);
    return scalar_loads[tile] - loads_before[tile];
  endfunction

  // ===========================================================================
  // Reduction network stand-in
  // ===========================================================================

  // Answers every red_tx flit after 64 cycles with the same sums
  logic [63:0] reply_queue [$];
  longint      reply_time [$];
  logic        stray_reply = 1'b0;

  always @(posedge clk) begin
    if (red_tx_valid) begin
      reply_queue.push_back(red_tx_data);
      reply_time.push_back(cycle + longint'(REPLY_DELAY));
    end
  end

  always @(posedge clk) begin
    #(200);
    red_rx_valid = 1'b0;
    if (reply_time.size() > 0 && reply_time[0] <= cycle) begin
      red_rx_valid = 1'b1;
      red_rx_data  = reply_queue.pop_front();
      void'(reply_time.pop_front());
    end else if (stray_reply) begin
      red_rx_valid = 1'b1;
      red_rx_data  = 64'h7f80_0000_7f80_0000;
      stray_reply  = 1'b0;
    end
  end

  // ===========================================================================
  // Port checks
  // ===========================================================================

  // No beat moves while a solve runs, and a waiting word is held
  logic         out_waiting = 1'b0;
  logic [255:0] out_word;

  always @(posedge clk) begin
    if (noc_in_valid && noc_in_ready && solve_busy) begin
      $error("load beat accepted during a solve");
      errors++;
    end
    if (noc_out_valid && solve_busy) begin
      $error("noc_out_valid high during a solve");
      errors++;
    end
    if (out_waiting && (!noc_out_valid || noc_out_data !== out_word)) begin
      $error("unload word changed or fell while waiting");
      errors++;
    end
    out_waiting <= noc_out_valid && !noc_out_ready;
    out_word    <= noc_out_data;
  end

  // Port trace on request
  always @(posedge clk) begin
    if ($test$plusargs("trace")) begin
      if (noc_in_valid && noc_in_ready) begin
        $display("%0d load beat %h", cycle, noc_in_data[63:0]);
      end
      if (plane_valid[0]) begin
        $display("%0d tile 0 plane access we %b sel %0d addr %0d data %h", cycle, plane_we[0], plane_sel[0], plane_addr[0], plane_wdata[0]);
      end
      if (cmd_valid) begin
        $display("%0d command %b", cycle, {cmd_unload, cmd_load, cmd_start});
      end
      if (collector_captured || red_tx_valid || sums_valid || decision_valid || scalar_valid) begin
        $display("%0d captured %b red_tx %b sums %b decision %b scalar %b", cycle, collector_captured, red_tx_valid, sums_valid, decision_valid, scalar_valid);
      end
    end
  end

  // Non-finite scalars never reach the tiles
  always @(posedge clk) begin
    if (column_scalar_valid && (column_alpha[30:23] == 8'hff || column_beta[30:23] == 8'hff)) begin
      $error("non-finite scalars broadcast");
      errors++;
    end
  end

  // ===========================================================================
  // Register access
  // ===========================================================================

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int cycles;
    @(posedge reg_clk);
    #(1000);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    cycles    = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (!reg_ack && cycles < ACCESS_LIMIT);
    read_data = reg_rdata;
    if (!reg_ack) begin
      $error("access to %h got no reg_ack", address);
      errors++;
    end
    #(1000);
    reg_req = 1'b0;
    while (reg_ack) begin
      @(posedge reg_clk);
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    access(1'b0, address, '0, value);
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    if (value !== expected) begin
      $error("%s: register %h is %h, expected %h", what, address, value, expected);
      errors++;
    end
  endtask

  task automatic check_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, ADDR_STATUS, '0, value);
    if ((value & mask) !== expected) begin
      $error("%s: STATUS %h, expected %h under mask %h", what, value, expected, mask);
      errors++;
    end
  endtask

  task automatic wait_done(input int limit_cycles, input string what);
    logic [31:0] value;
    longint      deadline;
    deadline = cycle + longint'(limit_cycles);
    do begin
      read_register(ADDR_STATUS, value);
    end while (!value[8] && cycle < deadline);
    if (!value[8]) begin
      $error("%s: no DONE", what);
      errors++;
    end
  endtask

  task automatic check_kinds(input logic [1:0] expected [$], input string what);
    if (kinds.size() != expected.size()) begin
      $error("%s: %0d sweeps started, expected %0d", what, kinds.size(), expected.size());
      errors++;
    end else begin
      for (int i = 0; i < kinds.size(); i++) begin
        if (kinds[i] != expected[i]) begin
          $error("%s: sweep %0d of kind %0d, expected %0d", what, i, kinds[i], expected[i]);
          errors++;
        end
      end
    end
  endtask

  // ===========================================================================
  // NoC traffic
  // ===========================================================================

  int unsigned in_gap_percent  = 30;
  int unsigned out_stall_percent = 30;

  function automatic logic [63:0] word_of(int tile, int plane, int address);
    return {8'(tile), 8'(plane), 16'(address), 32'(address * 2654435761 + tile * 40503 + plane)};
  endfunction

  // Handshakes are sampled at the falling edge, where the port flops are
  // settled, and complete on the rising edge after it
  task automatic send_load(input int row, input int plane, input int first, input int count);
    int beat;
    beat = 0;
    while (beat < count) begin
      @(posedge clk);
      #(300);
      if (($urandom % 100) >= in_gap_percent) begin
        noc_in_valid = 1'b1;
        for (int c = 0; c < 4; c++) begin
          noc_in_data[64*c +: 64] = word_of(4 * row + c, plane, (first + beat) % 256);
        end
        @(negedge clk);
        while (!noc_in_ready) begin
          @(negedge clk);
        end
        @(posedge clk);
        beat++;
        #(300);
        noc_in_valid = 1'b0;
        noc_in_data  = '0;
      end
    end
  endtask

  task automatic receive_unload(input int row, input int plane, input int first, input int count);
    int word;
    word = 0;
    while (word < count) begin
      @(posedge clk);
      #(300);
      noc_out_ready = ($urandom % 100) >= out_stall_percent;
      @(negedge clk);
      if (noc_out_valid && noc_out_ready) begin
        for (int c = 0; c < 4; c++) begin
          if (noc_out_data[64*c +: 64] !== word_of(4 * row + c, plane, (first + word) % 256)) begin
            $error("unload word %0d lane %0d: %h", word, c, noc_out_data[64*c +: 64]);
            errors++;
          end
        end
        word++;
      end
    end
    @(posedge clk);
    #(300);
    noc_out_ready = 1'b0;
  endtask

  task automatic check_tile_words(input int row, input int plane, input int first, input int count);
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < count; k++) begin
        logic [63:0] stored;
        int          address;
        address = (first + k) % 256;
        case (4 * row + c)
          0: stored = g_tile[0].u_tile.memory[plane][address];
          1: stored = g_tile[1].u_tile.memory[plane][address];
          2: stored = g_tile[2].u_tile.memory[plane][address];
          3: stored = g_tile[3].u_tile.memory[plane][address];
          4: stored = g_tile[4].u_tile.memory[plane][address];
          5: stored = g_tile[5].u_tile.memory[plane][address];
          6: stored = g_tile[6].u_tile.memory[plane][address];
          default: stored = g_tile[7].u_tile.memory[plane][address];
        endcase
        if (stored !== word_of(4 * row + c, plane, address)) begin
          $error("tile %0d plane %0d word %0d holds %h", 4 * row + c, plane, address, stored);
          errors++;
        end
      end
    end
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  task automatic test_noc();
    logic [1:0] expected [$];
    longint     last_beat;

    // Refused set-ups
    write_register(ADDR_XFER, 32'h0000_0006);
    write_register(ADDR_CMD, CMD_LOAD);
    check_status(STATUS_CMD_ERROR | STATUS_XFER_BUSY, STATUS_CMD_ERROR, "LOAD of plane 6");
    write_register(ADDR_STATUS, STATUS_CMD_ERROR);
    write_register(ADDR_XFER, 32'h0000_0001);
    write_register(ADDR_CMD, CMD_LOAD | CMD_UNLOAD);
    check_status(STATUS_CMD_ERROR | STATUS_XFER_BUSY, STATUS_CMD_ERROR, "LOAD with UNLOAD");
    write_register(ADDR_STATUS, STATUS_CMD_ERROR);

    // Short load that wraps, then a full row
    write_register(ADDR_XFER, {8'h00, 8'd9, 8'd250, 8'h02});
    fork
      write_register(ADDR_CMD, CMD_LOAD);
      send_load(0, 2, 250, 10);
    join
    repeat (8) @(posedge clk);
    check_tile_words(0, 2, 250, 10);
    write_register(ADDR_XFER, {8'h00, 8'd255, 8'd0, 8'h10});
    fork
      write_register(ADDR_CMD, CMD_LOAD);
      send_load(1, 0, 0, 256);
    join
    repeat (8) @(posedge clk);
    check_tile_words(1, 0, 0, 256);

    // Unload under back-pressure
    write_register(ADDR_XFER, {8'h00, 8'd255, 8'd0, 8'h10});
    fork
      write_register(ADDR_CMD, CMD_UNLOAD);
      receive_unload(1, 0, 0, 256);
    join
    check_status(STATUS_XFER_BUSY, 32'd0, "after the unload");

    // START with LOAD in one write runs the load first
    clear_record();
    write_register(ADDR_CTRL, CTRL_X0_ZERO | CTRL_LOOPBACK | CTRL_WEST | CTRL_EAST);
    write_register(ADDR_TOL, 32'h4000_0000);
    write_register(ADDR_XFER, {8'h00, 8'd40, 8'd100, 8'h05});
    fork
      write_register(ADDR_CMD, CMD_START | CMD_LOAD);
      begin
        in_gap_percent = 80;
        repeat (200) @(posedge clk);
        if (kinds.size() != 0) begin
          $error("solve started before the load finished");
          errors++;
        end
        send_load(0, 5, 100, 41);
        last_beat      = cycle;
        in_gap_percent = 30;
      end
    join
    wait_done(200000, "solve after a load");
    if (kinds.size() == 0) begin
      $error("START with LOAD never started a solve");
      errors++;
    end
    check_tile_words(0, 5, 100, 41);

    // Beats offered during a solve wait
    write_register(ADDR_TOL, 32'h0000_0000);
    write_register(ADDR_MAX_ITER, 32'd1);
    write_register(ADDR_CMD, CMD_START);
    @(posedge clk);
    #(300);
    noc_in_valid = 1'b1;
    repeat (3000) @(posedge clk);
    #(300);
    noc_in_valid = 1'b0;
    wait_done(200000, "solve with beats offered");

    // START during a stalled unload waits for its last word
    clear_record();
    write_register(ADDR_MAX_ITER, 32'd0);
    write_register(ADDR_XFER, {8'h00, 8'd9, 8'd250, 8'h02});
    write_register(ADDR_CMD, CMD_UNLOAD);
    write_register(ADDR_CMD, CMD_START);
    check_status(STATUS_START_PENDING | STATUS_XFER_BUSY | STATUS_BUSY,
                 STATUS_START_PENDING | STATUS_XFER_BUSY, "START during a stalled unload");
    repeat (500) @(posedge clk);
    if (kinds.size() != 0) begin
      $error("solve started while unload words wait");
      errors++;
    end
    receive_unload(0, 2, 250, 10);
    wait_done(200000, "solve after the unload");
    expected = '{2'd0, 2'd2, 2'd3};
    check_kinds(expected, "solve after the unload");
    check_status(STATUS_OUTCOME, STATUS_DONE | STATUS_LIMIT, "MAX_ITER 0");
    check_register(ADDR_ITER, 32'd0, "MAX_ITER 0");
  endtask

  task automatic test_converge();
    logic [1:0] expected [$];

    clear_record();
    write_register(ADDR_STATUS, 32'h0000_7f00);
    write_register(ADDR_CTRL, CTRL_X0_ZERO | CTRL_LOOPBACK | CTRL_WEST | CTRL_EAST);
    write_register(ADDR_TOL, 32'h3e80_0000);
    write_register(ADDR_MAX_ITER, 32'd100);
    write_register(ADDR_CMD, CMD_START);
    // A second START is refused while the solve runs
    write_register(ADDR_CMD, CMD_START);
    write_register(ADDR_XFER, 32'h0000_0000);
    write_register(ADDR_CMD, CMD_LOAD);
    check_status(STATUS_CMD_ERROR | STATUS_BUSY, STATUS_CMD_ERROR | STATUS_BUSY, "commands during a solve");
    wait_done(400000, "converge");

    // HALO on r, INIT, five ITERATE sweeps and the sixth front
    expected = '{2'd0, 2'd2, 2'd3, 2'd3, 2'd3, 2'd3, 2'd3, 2'd3};
    check_kinds(expected, "converge");
    if (halo_planes[0] != 1'b1) begin
      $error("converge: HALO sent plane x with X0_ZERO set");
      errors++;
    end
    if (stops != 1) begin
      $error("converge: %0d stops", stops);
      errors++;
    end
    check_status(STATUS_OUTCOME, STATUS_DONE | STATUS_CONVERGED | STATUS_CMD_ERROR, "converge");
    check_register(ADDR_ITER, 32'd5, "converge");
    check_register(ADDR_RESULT_G, 32'h3e80_0000, "converge");
    check_register(ADDR_RESULT_D, 32'h4100_0000, "converge");
    check_register(ADDR_ALPHA, 32'h3d9f_d80a, "converge");
    check_register(ADDR_BETA, 32'h3f00_0000, "converge");
    check_register(ADDR_PERF_SWEEP, 32'(sweep_length + 7), "converge");
    $display("converge: reduction %0d cycles, iteration %0d cycles at the tile ports", worst_reduction, worst_iteration);
    check_register(ADDR_PERF_REDUCTION, 32'(worst_reduction), "converge");
    check_register(ADDR_PERF_ITERATION, 32'(worst_iteration), "converge");
    for (int t = 0; t < 8; t++) begin
      if (broadcasts(t) != 5 || alpha_register[t] != 32'h3d9f_d80a || beta_register[t] != 32'h3f00_0000) begin
        $error("converge: tile %0d loaded %0d scalars, last %h %h", t, broadcasts(t), alpha_register[t], beta_register[t]);
        errors++;
      end
    end
    write_register(ADDR_STATUS, 32'h0000_7f00);
  endtask

  task automatic test_limit();
    logic [1:0] expected [$];

    // General x0 with the reduction network, two ITERATE sweeps
    clear_record();
    write_register(ADDR_CTRL, CTRL_WEST | CTRL_EAST);
    write_register(ADDR_TOL, 32'h0000_0000);
    write_register(ADDR_MAX_ITER, 32'd2);
    write_register(ADDR_CMD, CMD_START);
    repeat (sweep_length / 2) @(posedge clk);
    stray_reply = 1'b1;
    wait_done(400000, "limit");
    expected = '{2'd0, 2'd1, 2'd2, 2'd3, 2'd3, 2'd3};
    check_kinds(expected, "limit");
    if (halo_planes[0] != 1'b0) begin
      $error("limit: HALO sent plane r with X0_ZERO clear");
      errors++;
    end
    check_status(STATUS_OUTCOME, STATUS_DONE | STATUS_LIMIT, "limit");
    check_register(ADDR_ITER, 32'd2, "limit");
    check_register(ADDR_RESULT_G, 32'h4000_0000, "limit");
    check_register(ADDR_ALPHA, 32'h3f2a_aaab, "limit");
    check_register(ADDR_PERF_REDUCTION, 32'(worst_reduction), "limit");
    check_register(ADDR_PERF_ITERATION, 32'(worst_iteration), "limit");
    if (worst_reduction < longint'(REPLY_DELAY)) begin
      $error("limit: reduction of %0d cycles is shorter than the network", worst_reduction);
      errors++;
    end
    write_register(ADDR_STATUS, 32'h0000_7f00);
  endtask

  task automatic test_breakdown();
    logic [1:0] expected [$];

    clear_record();
    zero_d          = 1'b1;
    raise_nonfinite = 1'b0;
    write_register(ADDR_CTRL, CTRL_X0_ZERO | CTRL_LOOPBACK | CTRL_WEST | CTRL_EAST);
    write_register(ADDR_MAX_ITER, 32'd10);
    write_register(ADDR_CMD, CMD_START);
    wait_done(400000, "breakdown");
    expected = '{2'd0, 2'd2, 2'd3};
    check_kinds(expected, "breakdown");
    check_status(STATUS_OUTCOME, STATUS_DONE | STATUS_BREAKDOWN | STATUS_NONFINITE, "breakdown");
    check_register(ADDR_ITER, 32'd0, "breakdown");
    if (broadcasts(0) != 0) begin
      $error("breakdown: scalars were broadcast");
      errors++;
    end
    zero_d = 1'b0;
    write_register(ADDR_STATUS, 32'h0000_7f00);

    // A tile's non-finite result alone
    clear_record();
    raise_nonfinite = 1'b1;
    write_register(ADDR_MAX_ITER, 32'd1);
    write_register(ADDR_CMD, CMD_START);
    wait_done(400000, "non-finite tile");
    check_status(STATUS_OUTCOME, STATUS_DONE | STATUS_LIMIT | STATUS_NONFINITE, "non-finite tile");
    raise_nonfinite = 1'b0;
    write_register(ADDR_STATUS, 32'h0000_7f00);
  endtask

  task automatic test_links();
    logic [1:0] expected [$];

    // A link that is no boundary, with its partner down, runs nothing
    clear_record();
    partner_up = 2'b01;
    write_register(ADDR_CTRL, CTRL_X0_ZERO | CTRL_LOOPBACK | CTRL_WEST);
    write_register(ADDR_CMD, CMD_START);
    check_status(STATUS_OUTCOME | STATUS_BUSY, STATUS_DONE | STATUS_LINK_LOST, "link missing");
    check_register(ADDR_ITER, 32'd0, "link missing");
    if (kinds.size() != 0) begin
      $error("link missing: a sweep started");
      errors++;
    end
    write_register(ADDR_STATUS, 32'h0000_7f00);

    // Partner lost during the second ITERATE sweep
    clear_record();
    partner_up = 2'b11;
    write_register(ADDR_CTRL, CTRL_X0_ZERO | CTRL_LOOPBACK | CTRL_WEST);
    write_register(ADDR_MAX_ITER, 32'd10);
    write_register(ADDR_CMD, CMD_START);
    while (broadcasts(0) < 2) begin
      @(posedge clk);
    end
    repeat (sweep_length / 2) @(posedge clk);
    partner_up = 2'b01;
    wait_done(400000, "link lost");
    expected = '{2'd0, 2'd2, 2'd3, 2'd3};
    check_kinds(expected, "link lost");
    check_status(STATUS_OUTCOME, STATUS_DONE | STATUS_LINK_LOST, "link lost");
    check_register(ADDR_ITER, 32'd2, "link lost");
    if (broadcasts(0) != 2) begin
      $error("link lost: %0d broadcasts", broadcasts(0));
      errors++;
    end
    partner_up = 2'b11;
    write_register(ADDR_STATUS, 32'h0000_7f00);
  endtask

  task automatic test_core_reset();
    // Abort a solve, then run one from the reset registers
    clear_record();
    write_register(ADDR_CTRL, CTRL_X0_ZERO | CTRL_LOOPBACK | CTRL_WEST | CTRL_EAST);
    write_register(ADDR_MAX_ITER, 32'd10);
    write_register(ADDR_CMD, CMD_START);
    repeat (3 * sweep_length) @(posedge clk);
    #(333);
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #(444);
    rst_n = 1'b1;
    check_register(ADDR_CTRL, 32'h0000_000e, "after core reset");
    check_status(32'hffff_ffff, 32'h0000_0018, "after core reset");
    check_register(ADDR_ITER, 32'd0, "after core reset");
    clear_record();
    write_register(ADDR_CTRL, CTRL_X0_ZERO | CTRL_LOOPBACK | CTRL_WEST | CTRL_EAST);
    write_register(ADDR_MAX_ITER, 32'd1);
    write_register(ADDR_CMD, CMD_START);
    wait_done(400000, "after core reset");
    check_status(STATUS_OUTCOME, STATUS_DONE | STATUS_LIMIT, "after core reset");
    write_register(ADDR_STATUS, 32'h0000_7f00);
  endtask

  initial begin
    clear_record();
    #(60_000);
    rst_n = 1'b1;
    #(1_234);
    reg_rst_n = 1'b1;
    repeat (20) @(posedge clk);

    if (test == "all" || test == "noc") begin
      test_noc();
    end
    if (test == "all" || test == "converge") begin
      test_converge();
    end
    if (test == "all" || test == "limit") begin
      test_limit();
    end
    if (test == "all" || test == "breakdown") begin
      test_breakdown();
    end
    if (test == "all" || test == "links") begin
      test_links();
    end
    if (test == "all" || test == "reset") begin
      test_core_reset();
    end

    repeat (10) @(posedge clk);
    if (errors == 0) begin
      $display("TEST PASS tb_spine %s", test);
    end else begin
      $display("TEST FAIL tb_spine %s: %0d errors", test, errors);
    end
    $finish;
  end

  initial begin
    #(400_000_000);
    $error("watchdog");
    $display("TEST FAIL tb_spine: watchdog");
    $finish;
  end

endmodule
