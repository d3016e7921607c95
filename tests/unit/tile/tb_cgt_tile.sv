// -----------------------------------------------------------------------------
// tb_cgt_tile.sv
// Unit testbench of one tile against the reference model
// -----------------------------------------------------------------------------

module tb_cgt_tile;

  parameter int FMA_PIPES = 2;

  localparam int SWEEPS          = 10;
  localparam int WORDS           = 256;
  localparam int PLANE_WORDS     = 6 * WORDS;
  localparam int PERIOD          = FMA_PIPES == 1 ? 16 : (FMA_PIPES == 2 ? 8 : 7);
  localparam int SWEEP_CYCLES    = WORDS * PERIOD;
  localparam int SCALAR_GAP      = 160;
  localparam int READ_LATENCY    = 4;
  localparam int MAX_REPORTS     = 10;
  localparam int TIMEOUT         = 20000;

  localparam int KIND_HALO     = 0;
  localparam int KIND_INIT     = 2;
  localparam int KIND_ITERATE  = 3;
  localparam int SCALARS_FIRST = 1;
  localparam int ABANDON       = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic        plane_valid = 1'b0;
  logic        plane_we = 1'b0;
  logic [2:0]  plane_sel = '0;
  logic [7:0]  plane_addr = '0;
  logic [63:0] plane_wdata = '0;
  logic        plane_rvalid;
  logic [63:0] plane_rdata;
  logic        ctrl_start = 1'b0;
  logic [1:0]  ctrl_kind = '0;
  logic        ctrl_halo_plane = 1'b0;
  logic        ctrl_stop = 1'b0;
  logic [3:0]  ctrl_boundary;
  logic        ctrl_busy;
  logic        ctrl_sweep_done;
  logic        ctrl_drained;
  logic        ctrl_nonfinite;
  logic [15:0] ctrl_sweep_cycles;
  logic        scalar_valid = 1'b0;
  logic [31:0] scalar_alpha = '0;
  logic [31:0] scalar_beta = '0;
  logic        psum_valid;
  logic [31:0] psum_g;
  logic [31:0] psum_d;
  logic [1:0]  scan_out;

  logic        west_tx_valid;
  logic [31:0] west_tx_data;
  logic        west_rx_credit;
  logic        east_tx_valid;
  logic [31:0] east_tx_data;
  logic        east_rx_credit;
  logic        spine_tx_valid;
  logic [31:0] spine_tx_data;
  logic        spine_rx_credit;
  logic        far_tx_valid;
  logic [31:0] far_tx_data;
  logic        far_rx_credit;

  // With +loop the tile is its own west, east and spine neighbour, and
  // otherwise every side is a boundary
  bit loop;

  initial begin
    loop = $test$plusargs("loop");
  end

  assign ctrl_boundary = loop ? 4'b1000 : 4'b1111;

  cgt_tile #(
    .FMA_PIPES (FMA_PIPES)
  ) dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .scan_in              (2'b00),
    .scan_out             (scan_out),
    .plane_valid          (plane_valid),
    .plane_we             (plane_we),
    .plane_sel            (plane_sel),
    .plane_addr           (plane_addr),
    .plane_wdata          (plane_wdata),
    .plane_rvalid         (plane_rvalid),
    .plane_rdata          (plane_rdata),
    .ctrl_start           (ctrl_start),
    .ctrl_kind            (ctrl_kind),
    .ctrl_halo_plane      (ctrl_halo_plane),
    .ctrl_stop            (ctrl_stop),
    .ctrl_boundary        (ctrl_boundary),
    .ctrl_link_down       (2'b00),
    .ctrl_busy            (ctrl_busy),
    .ctrl_sweep_done      (ctrl_sweep_done),
    .ctrl_drained         (ctrl_drained),
    .ctrl_nonfinite       (ctrl_nonfinite),
    .ctrl_sweep_cycles    (ctrl_sweep_cycles),
    .scalar_valid         (scalar_valid),
    .scalar_alpha         (scalar_alpha),
    .scalar_beta          (scalar_beta),
    .psum_valid           (psum_valid),
    .psum_g               (psum_g),
    .psum_d               (psum_d),
    .halo_west_tx_valid   (west_tx_valid),
    .halo_west_tx_data    (west_tx_data),
    .halo_west_tx_credit  (loop ? east_rx_credit : 1'b0),
    .halo_west_rx_valid   (loop ? east_tx_valid : 1'b0),
    .halo_west_rx_data    (loop ? east_tx_data : 32'd0),
    .halo_west_rx_credit  (west_rx_credit),
    .halo_east_tx_valid   (east_tx_valid),
    .halo_east_tx_data    (east_tx_data),
    .halo_east_tx_credit  (loop ? west_rx_credit : 1'b0),
    .halo_east_rx_valid   (loop ? west_tx_valid : 1'b0),
    .halo_east_rx_data    (loop ? west_tx_data : 32'd0),
    .halo_east_rx_credit  (east_rx_credit),
    .halo_spine_tx_valid  (spine_tx_valid),
    .halo_spine_tx_data   (spine_tx_data),
    .halo_spine_tx_credit (loop ? spine_rx_credit : 1'b0),
    .halo_spine_rx_valid  (loop ? spine_tx_valid : 1'b0),
    .halo_spine_rx_data   (loop ? spine_tx_data : 32'd0),
    .halo_spine_rx_credit (spine_rx_credit),
    .halo_far_tx_valid    (far_tx_valid),
    .halo_far_tx_data     (far_tx_data),
    .halo_far_tx_credit   (1'b0),
    .halo_far_rx_valid    (1'b0),
    .halo_far_rx_data     (32'd0),
    .halo_far_rx_credit   (far_rx_credit)
  );

  // ===========================================================================
  // Expected values
  // ===========================================================================

  string       vectors;
  logic [63:0] planes_initial [PLANE_WORDS];
  logic [63:0] planes_expected [PLANE_WORDS];
  logic [31:0] sent_expected [96];
  logic [31:0] sweeps [SWEEPS * 8];
  logic [31:0] reloads [16];
  int          errors = 0;

  task automatic report(string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // ===========================================================================
  // Monitors
  // ===========================================================================

  int          cycle = 0;
  logic [31:0] sent [4][$];
  int          psum_count = 0;
  logic [31:0] psum_g_seen;
  logic [31:0] psum_d_seen;
  int          scalar_cycle = -1;
  int          last_issue = 0;
  int          psum_delay = 0;
  int          first_issue = -1;
  int          read_issue [$];
  logic [63:0] read_data [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int side = 0; side < 4; side++) begin
      if (dut.send_valid[side] && dut.send_ready[side]) begin
        sent[side].push_back(dut.send_data[32*side +: 32]);
      end
    end
    if (dut.u_sweep.word_start) begin
      last_issue = cycle;
    end
    if (psum_valid) begin
      psum_delay = cycle - last_issue;
      psum_count++;
      psum_g_seen = psum_g;
      psum_d_seen = psum_d;
    end
    if (dut.u_if.scalar_load) begin
      scalar_cycle = cycle;
      first_issue  = -1;
    end
    if (dut.fma_in_valid[0] && first_issue < 0) begin
      first_issue = cycle;
    end
    if (plane_rvalid) begin
      if (read_issue.size() == 0) begin
        report("plane_rvalid without a read");
      end else begin
        int issued;
        issued = read_issue.pop_front();
        if (cycle - issued != READ_LATENCY) begin
          report($sformatf("read data after %0d cycles", cycle - issued));
        end
        read_data.push_back(plane_rdata);
      end
    end
  end

  // ===========================================================================
  // Plane port
  // ===========================================================================

  task automatic plane_access(input logic write, input int sel, input int address,
                              input logic [63:0] data);
    @(negedge clk);
    plane_valid = 1'b1;
    plane_we    = write;
    plane_sel   = 3'(sel);
    plane_addr  = 8'(address);
    plane_wdata = data;
    if (!write && sel < 6 && !ctrl_busy) begin
      read_issue.push_back(cycle);
    end
    @(negedge clk);
    plane_valid = 1'b0;
  endtask

  task automatic load_planes(bit at_once);
    for (int index = 0; index < PLANE_WORDS; index++) begin
      if (index > 0 || !at_once) begin
        @(negedge clk);
      end
      plane_valid = 1'b1;
      plane_we    = 1'b1;
      plane_sel   = 3'(index / WORDS);
      plane_addr  = 8'(index % WORDS);
      plane_wdata = planes_initial[index];
    end
    @(negedge clk);
    plane_valid = 1'b0;
  endtask

  task automatic check_planes(int sweep);
    read_data.delete();
    for (int index = 0; index < PLANE_WORDS; index++) begin
      @(negedge clk);
      plane_valid = 1'b1;
      plane_we    = 1'b0;
      plane_sel   = 3'(index / WORDS);
      plane_addr  = 8'(index % WORDS);
      read_issue.push_back(cycle);
    end
    @(negedge clk);
    plane_valid = 1'b0;
    repeat (READ_LATENCY + 2) @(negedge clk);
    if (read_data.size() != PLANE_WORDS) begin
      report($sformatf("sweep %0d: %0d of %0d plane words returned", sweep,
                       read_data.size(), PLANE_WORDS));
    end else begin
      for (int index = 0; index < PLANE_WORDS; index++) begin
        if (read_data[index] !== planes_expected[index]) begin
          report($sformatf("sweep %0d plane %0d word %0d: %h, expected %h", sweep,
                           index / WORDS, index % WORDS, read_data[index],
                           planes_expected[index]));
        end
      end
    end
  endtask

  // ===========================================================================
  // Sweeps
  // ===========================================================================

  task automatic pulse_start(int kind, int halo_plane);
    @(negedge clk);
    ctrl_start      = 1'b1;
    ctrl_kind       = 2'(kind);
    ctrl_halo_plane = 1'(halo_plane);
    @(negedge clk);
    ctrl_start = 1'b0;
  endtask

  task automatic pulse_scalars(logic [31:0] alpha, logic [31:0] beta);
    @(negedge clk);
    scalar_valid = 1'b1;
    scalar_alpha = alpha;
    scalar_beta  = beta;
    @(negedge clk);
    scalar_valid = 1'b0;
  endtask

  task automatic wait_done(int sweep);
    int waited;
    waited = 0;
    while (!ctrl_sweep_done && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= TIMEOUT) begin
      report($sformatf("sweep %0d never finished", sweep));
    end
    @(negedge clk);
  endtask

  task automatic check_sends(int sweep, bit abandoned);
    int base [4] = '{0, 32, 64, 80};
    int count [4] = '{32, 32, 16, 16};
    for (int side = 0; side < 4; side++) begin
      int expected_count;
      expected_count = abandoned ? 0 : count[side];
      if (sent[side].size() != expected_count) begin
        report($sformatf("sweep %0d side %0d: %0d points sent, expected %0d", sweep, side,
                         sent[side].size(), expected_count));
      end else begin
        for (int index = 0; index < expected_count; index++) begin
          if (sent[side][index] !== sent_expected[base[side] + index]) begin
            report($sformatf("sweep %0d side %0d point %0d: %h, expected %h", sweep, side,
                             index, sent[side][index], sent_expected[base[side] + index]));
          end
        end
      end
      sent[side].delete();
    end
  endtask

  task automatic run_sweep(int sweep);
    int          kind;
    int          halo_plane;
    logic [31:0] alpha;
    logic [31:0] beta;
    logic [31:0] g;
    logic [31:0] d;
    logic        nonfinite;
    int          flags;
    bit          abandoned;

    // Host writes between solves
    for (int entry = 0; reloads[4*entry] != 32'hffff_ffff; entry++) begin
      if (int'(reloads[4*entry]) == sweep) begin
        plane_access(1'b1, int'(reloads[4*entry + 1]) / WORDS, int'(reloads[4*entry + 1]) % WORDS,
                     {reloads[4*entry + 3], reloads[4*entry + 2]});
      end
    end

    kind       = int'(sweeps[8*sweep]);
    halo_plane = int'(sweeps[8*sweep + 1]);
    alpha      = sweeps[8*sweep + 2];
    beta       = sweeps[8*sweep + 3];
    g          = sweeps[8*sweep + 4];
    d          = sweeps[8*sweep + 5];
    nonfinite  = sweeps[8*sweep + 6][0];
    flags      = int'(sweeps[8*sweep + 7]);
    abandoned  = (flags & ABANDON) != 0;
    $readmemh($sformatf("%s/planes_%0d.hex", vectors, sweep), planes_expected);
    $readmemh($sformatf("%s/sent_%0d.hex", vectors, sweep), sent_expected);
    psum_count = 0;

    if (kind == KIND_ITERATE && (flags & SCALARS_FIRST) != 0) begin
      pulse_scalars(alpha, beta);
      repeat (5) @(negedge clk);
    end
    pulse_start(kind, halo_plane);

    // A plane write during the sweep must be ignored
    repeat (20) @(negedge clk);
    plane_access(1'b1, 3, 17, 64'hdead_beef_dead_beef);

    if (kind == KIND_ITERATE && (flags & SCALARS_FIRST) == 0) begin
      repeat (SCALAR_GAP) @(negedge clk);
      if (abandoned) begin
        @(negedge clk);
        ctrl_stop = 1'b1;
        @(negedge clk);
        ctrl_stop = 1'b0;
        repeat (4) @(negedge clk);
        while (ctrl_busy) begin
          @(negedge clk);
        end
        if (!ctrl_drained) begin
          report($sformatf("sweep %0d: not drained after the stop", sweep));
        end
      end else begin
        pulse_scalars(alpha, beta);
      end
    end

    if (!abandoned) begin
      wait_done(sweep);
      repeat (2) @(negedge clk);
    end

    if (psum_count != ((kind >= KIND_INIT && !abandoned) ? 1 : 0)) begin
      report($sformatf("sweep %0d: %0d psum pulses", sweep, psum_count));
    end
    if (kind >= KIND_INIT && !abandoned && (psum_g_seen !== g || psum_d_seen !== d)) begin
      report($sformatf("sweep %0d psum %h %h, expected %h %h", sweep, psum_g_seen,
                       psum_d_seen, g, d));
    end
    if (ctrl_nonfinite !== nonfinite) begin
      report($sformatf("sweep %0d: nonfinite %b, expected %b", sweep, ctrl_nonfinite,
                       nonfinite));
    end
    if (kind == KIND_ITERATE && !abandoned) begin
      $display("sweep %0d: ITERATE in %0d cycles, psum_valid %0d cycles after the last issue",
               sweep, ctrl_sweep_cycles, psum_delay);
      if (ctrl_sweep_cycles != 16'(SWEEP_CYCLES)) begin
        report($sformatf("sweep %0d: %0d cycles, expected %0d", sweep, ctrl_sweep_cycles,
                         SWEEP_CYCLES));
      end
      if ((flags & SCALARS_FIRST) == 0) begin
        $display("sweep %0d: first update %0d cycles after the scalar write", sweep,
                 first_issue - scalar_cycle);
        if (first_issue - scalar_cycle > 2 || first_issue < 0) begin
          report($sformatf("sweep %0d: first update %0d cycles after the scalars", sweep,
                           first_issue - scalar_cycle));
        end
      end
    end
    check_sends(sweep, abandoned);
    check_planes(sweep);
  endtask

  // ===========================================================================
  // Stop between sweeps
  // ===========================================================================

  // Looped, the rings still hold the points of the last sweep, and the drain
  // must discard them
  task automatic stop_while_idle();
    int waited;
    @(negedge clk);
    ctrl_stop = 1'b1;
    @(negedge clk);
    ctrl_stop = 1'b0;
    repeat (2) @(negedge clk);
    if (!ctrl_busy || ctrl_drained) begin
      report("no drain after a stop between sweeps");
    end
    waited = 0;
    while (ctrl_busy && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    if (!ctrl_drained) begin
      report("not drained after a stop between sweeps");
    end
    if (loop && dut.u_halo.read_avail != 4'b1000) begin
      report($sformatf("rings hold points after the drain: %b", dut.u_halo.read_avail));
    end
  endtask

  // ===========================================================================
  // Reset
  // ===========================================================================

  task automatic reset_in_traffic();
    pulse_start(KIND_ITERATE, 0);
    pulse_scalars(32'h3f00_0000, 32'h3e80_0000);
    repeat (700) @(negedge clk);

    // Asserted between edges, with the handshake outputs low from the next edge
    #2;
    rst_n = 1'b0;
    for (int edge_count = 0; edge_count < 6; edge_count++) begin
      @(posedge clk);
      #1;
      if (plane_rvalid || psum_valid || ctrl_sweep_done || ctrl_busy || west_tx_valid
          || east_tx_valid || spine_tx_valid || far_tx_valid || west_rx_credit
          || east_rx_credit || spine_rx_credit || far_rx_credit) begin
        report("a handshake output is high in reset");
      end
      if (edge_count == 2) begin
        ctrl_start = 1'b1;
        ctrl_kind  = 2'(KIND_HALO);
      end else begin
        ctrl_start = 1'b0;
      end
    end

    // The first cycle after the release takes a plane write
    @(negedge clk);
    rst_n = 1'b1;
    for (int side = 0; side < 4; side++) begin
      sent[side].delete();
    end
    read_issue.delete();
    load_planes(1'b1);
    if (ctrl_busy) begin
      report("a start given in reset was taken");
    end
  endtask

  // ===========================================================================
  // Test
  // ===========================================================================

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "give +vectors=DIR");
    end
    $readmemh({vectors, "/planes_initial.hex"}, planes_initial);
    $readmemh({vectors, "/sweeps.hex"}, sweeps);
    $readmemh({vectors, "/reloads.hex"}, reloads);

    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    load_planes(1'b0);

    // Planes 6 and 7 hold nothing
    plane_access(1'b1, 6, 3, 64'h1234);
    plane_access(1'b0, 7, 3, 64'h0);

    for (int sweep = 0; sweep < SWEEPS; sweep++) begin
      run_sweep(sweep);
    end

    // The tile starts afresh after a reset in mid-sweep
    reset_in_traffic();
    for (int sweep = 0; sweep < 3; sweep++) begin
      run_sweep(sweep);
    end
    stop_while_idle();

    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("%0d errors", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
