// -----------------------------------------------------------------------------
// tb_cluster.sv
// Smoke testbench of the whole cluster
// -----------------------------------------------------------------------------

module tb_cluster;

  localparam int CLK_HALF     = 588;
  localparam int REG_CLK_HALF = 5000;
  localparam int ACCESS_LIMIT = 400;
  localparam int REPLY_DELAY  = 64;
  localparam int SOLVE_LIMIT  = 40000;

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

  localparam logic [31:0] CMD_START  = 32'h1;
  localparam logic [31:0] CMD_LOAD   = 32'h2;
  localparam logic [31:0] CMD_UNLOAD = 32'h4;

  int     errors = 0;
  string  vectors;
  longint cycle = 0;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  initial begin
    #(2345);
    forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
  end

  initial begin
    #(37);
    forever #(CLK_HALF) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic         reg_req   = 1'b0;
  logic         reg_we    = 1'b0;
  logic [15:0]  reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_irq;
  logic         noc_in_valid  = 1'b0;
  logic         noc_in_ready;
  logic [255:0] noc_in_data   = '0;
  logic         noc_out_valid;
  logic         noc_out_ready = 1'b0;
  logic [255:0] noc_out_data;
  logic         halo_w_tx_up;
  logic         halo_w_tx_valid;
  logic         halo_w_tx_row;
  logic [63:0]  halo_w_tx_data;
  logic         halo_w_rx_credit;
  logic         halo_e_tx_up;
  logic         halo_e_tx_valid;
  logic         halo_e_tx_row;
  logic [63:0]  halo_e_tx_data;
  logic         halo_e_rx_credit;
  logic         red_tx_valid;
  logic [63:0]  red_tx_data;
  logic         red_rx_valid  = 1'b0;
  logic [63:0]  red_rx_data   = '0;
  logic [18:0]  scan_out;

  cgt_cluster dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_irq          (reg_irq),
    .noc_in_valid     (noc_in_valid),
    .noc_in_ready     (noc_in_ready),
    .noc_in_data      (noc_in_data),
    .noc_out_valid    (noc_out_valid),
    .noc_out_ready    (noc_out_ready),
    .noc_out_data     (noc_out_data),
    .halo_w_tx_up     (halo_w_tx_up),
    .halo_w_tx_valid  (halo_w_tx_valid),
    .halo_w_tx_row    (halo_w_tx_row),
    .halo_w_tx_data   (halo_w_tx_data),
    .halo_w_tx_credit (1'b0),
    .halo_w_rx_up     (1'b1),
    .halo_w_rx_valid  (1'b0),
    .halo_w_rx_row    (1'b0),
    .halo_w_rx_data   (64'd0),
    .halo_w_rx_credit (halo_w_rx_credit),
    .halo_e_tx_up     (halo_e_tx_up),
    .halo_e_tx_valid  (halo_e_tx_valid),
    .halo_e_tx_row    (halo_e_tx_row),
    .halo_e_tx_data   (halo_e_tx_data),
    .halo_e_tx_credit (1'b0),
    .halo_e_rx_up     (1'b1),
    .halo_e_rx_valid  (1'b0),
    .halo_e_rx_row    (1'b0),
    .halo_e_rx_data   (64'd0),
    .halo_e_rx_credit (halo_e_rx_credit),
    .red_tx_valid     (red_tx_valid),
    .red_tx_data      (red_tx_data),
    .red_rx_valid     (red_rx_valid),
    .red_rx_data      (red_rx_data),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (19'd0),
    .scan_out         (scan_out)
  );

  // ===========================================================================
  // Expected values
  // ===========================================================================

  logic [63:0] load_words [2][2048];
  logic        load_present [2];
  logic [63:0] expected_plane [6][2048];
  logic [31:0] regs [10];
  logic [63:0] sums [64];

  // Planes x and r are loaded where the case gives them
  task automatic read_vectors(input string prefix);
    string       names [6] = '{"x", "r", "p", "w", "s", "z"};
    logic [63:0] plane [2048];
    int          file;
    for (int p = 0; p < 2; p++) begin
      file = $fopen({vectors, "/", prefix, "load_", names[p], ".hex"}, "r");
      load_present[p] = file != 0;
      if (file != 0) begin
        $fclose(file);
        $readmemh({vectors, "/", prefix, "load_", names[p], ".hex"}, plane);
        for (int i = 0; i < 2048; i++) begin
          load_words[p][i] = plane[i];
        end
      end
    end
    $readmemh({vectors, "/", prefix, "regs.hex"}, regs);
    $readmemh({vectors, "/", prefix, "sums.hex"}, sums);
    for (int p = 0; p < 6; p++) begin
      $readmemh({vectors, "/", prefix, "plane_", names[p], ".hex"}, plane);
      for (int i = 0; i < 2048; i++) begin
        expected_plane[p][i] = plane[i];
      end
    end
  endtask

  // ===========================================================================
  // Register host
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

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    if (value !== expected) begin
      $error("%s: register %h is %h, expected %h", what, address, value, expected);
      errors++;
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    access(1'b0, address, '0, value);
  endtask

  // ===========================================================================
  // NoC traffic
  // ===========================================================================

  // Handshakes are sampled at the falling edge and complete on the next
  // rising edge
  task automatic load_plane(input int plane);
    for (int row = 0; row < 2; row++) begin
      write_register(ADDR_XFER, {8'h00, 8'd255, 8'd0, 3'd0, 1'(row), 1'b0, 3'(plane)});
      fork
        write_register(ADDR_CMD, CMD_LOAD);
        for (int beat = 0; beat < 256; beat++) begin
          @(posedge clk);
          #(300);
          while ($urandom % 4 == 0) begin
            @(posedge clk);
            #(300);
          end
          noc_in_valid = 1'b1;
          for (int c = 0; c < 4; c++) begin
            noc_in_data[64*c +: 64] = load_words[plane][256 * (4 * row + c) + beat];
          end
          @(negedge clk);
          while (!noc_in_ready) begin
            @(negedge clk);
          end
          @(posedge clk);
          #(300);
          noc_in_valid = 1'b0;
        end
      join
    end
  endtask

  task automatic unload_plane(input int plane);
    for (int row = 0; row < 2; row++) begin
      write_register(ADDR_XFER, {8'h00, 8'd255, 8'd0, 3'd0, 1'(row), 1'b0, 3'(plane)});
      fork
        write_register(ADDR_CMD, CMD_UNLOAD);
        for (int word = 0; word < 256;) begin
          @(posedge clk);
          #(300);
          noc_out_ready = ($urandom % 3) != 0;
          @(negedge clk);
          if (noc_out_valid && noc_out_ready) begin
            for (int c = 0; c < 4; c++) begin
              if (noc_out_data[64*c +: 64] !== expected_plane[plane][256 * (4 * row + c) + word]) begin
                $error("plane %0d tile %0d word %0d: %h, expected %h", plane, 4 * row + c, word,
                       noc_out_data[64*c +: 64], expected_plane[plane][256 * (4 * row + c) + word]);
                errors++;
              end
            end
            word++;
          end
        end
      join
      @(posedge clk);
      #(300);
      noc_out_ready = 1'b0;
    end
  endtask

  // ===========================================================================
  // Reduction link
  // ===========================================================================

  // The global sums are the cluster's own, as for a chip of one cluster
  int          flits = 0;
  logic [63:0] reply_queue [$];
  longint      reply_time [$];

  always @(posedge clk) begin
    if (red_tx_valid) begin
      if (red_tx_data !== sums[flits]) begin
        $error("red_tx flit %0d: %h, expected %h", flits, red_tx_data, sums[flits]);
        errors++;
      end
      flits++;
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
    end
  end

  // ===========================================================================
  // Fixed latencies inside the top
  // ===========================================================================

  // Taken at the tile ports: a psum leaves the tile's psum register one edge
  // before its output flop, and the scalar registers load two edges after
  // the column stage.
  longint last_psum_register   = 0;
  longint last_scalar_register = 0;
  longint worst_reduction      = 0;
  longint worst_iteration      = 0;

  always @(posedge clk) begin
    #(1);
    if (|dut.tile_psum_valid) begin
      last_psum_register = cycle - 1;
    end
    if (dut.column_scalar_valid[0]) begin
      if (cycle + 2 - last_psum_register > worst_reduction) begin
        worst_reduction = cycle + 2 - last_psum_register;
      end
      if (last_scalar_register != 0 && cycle + 2 - last_scalar_register > worst_iteration) begin
        worst_iteration = cycle + 2 - last_scalar_register;
      end
      last_scalar_register = cycle + 2;
    end
  end

  // Every tile gets its psum into the collector and its scalars in the same cycle
  always @(posedge clk) begin
    if (dut.tile_psum_valid != 8'h00 && dut.tile_psum_valid != 8'hff) begin
      $error("tiles gave their psums in different cycles: %b", dut.tile_psum_valid);
      errors++;
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  logic [31:0] value;
  longint      deadline;

  int solves;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/unit_top/cluster/vectors";
    end
    if (!$value$plusargs("solves=%d", solves)) begin
      solves = 1;
    end
    #(50_000);
    rst_n = 1'b1;
    #(3_333);
    reg_rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // Control outputs are known once reset has passed, in a four-state run
    if ($isunknown({noc_in_ready, noc_out_valid, halo_w_tx_up, halo_w_tx_valid, halo_w_rx_credit,
                    halo_e_tx_up, halo_e_tx_valid, halo_e_rx_credit, red_tx_valid, reg_ack, reg_irq,
                    scan_out})) begin
      $error("a control output is unknown after reset");
      errors++;
    end

    for (int number = 1; number <= solves; number++) begin
      read_vectors($sformatf("solve%0d_", number));
      flits = 0;
      for (int p = 0; p < 2; p++) begin
        if (load_present[p]) begin
          load_plane(p);
        end
      end
      $display("%0d loads of solve %0d done", cycle, number);

      write_register(ADDR_STATUS, 32'h0000_7f00);
      write_register(ADDR_CTRL, regs[0]);
      write_register(ADDR_TOL, regs[1]);
      write_register(ADDR_MAX_ITER, regs[2]);
      write_register(ADDR_CMD, CMD_START);
      deadline = cycle + longint'(SOLVE_LIMIT) * longint'(regs[2] + 4);
      do begin
        read_register(ADDR_STATUS, value);
      end while (!value[8] && cycle < deadline);
      $display("%0d solve %0d done, STATUS %h", cycle, number, value);

      if (value[13:8] !== regs[3][13:8]) begin
        $error("STATUS %h, expected bits 13:8 of %h", value, regs[3]);
        errors++;
      end
      check_register(ADDR_ITER, regs[4], "ITER");
      check_register(ADDR_RESULT_G, regs[5], "RESULT_G");
      check_register(ADDR_RESULT_D, regs[6], "RESULT_D");
      check_register(ADDR_ALPHA, regs[7], "ALPHA");
      check_register(ADDR_BETA, regs[8], "BETA");
      if (flits != int'(regs[9])) begin
        $error("%0d flits on red_tx, expected %0d", flits, regs[9]);
        errors++;
      end
      read_register(ADDR_PERF_SWEEP, value);
      $display("PERF_SWEEP %0d", value);
      if (regs[4] != 0) begin
        check_register(ADDR_PERF_SWEEP, 32'd2048, "PERF_SWEEP");
      end
      read_register(ADDR_PERF_REDUCTION, value);
      $display("PERF_REDUCTION %0d", value);
      check_register(ADDR_PERF_REDUCTION, 32'(worst_reduction), "PERF_REDUCTION");
      read_register(ADDR_PERF_ITERATION, value);
      $display("PERF_ITERATION %0d", value);
      check_register(ADDR_PERF_ITERATION, 32'(worst_iteration), "PERF_ITERATION");
      worst_reduction      = 0;
      worst_iteration      = 0;
      last_scalar_register = 0;

      for (int p = 0; p < 6; p++) begin
        unload_plane(p);
      end
      $display("%0d unloads of solve %0d done", cycle, number);
    end

    if (errors == 0) begin
      $display("TEST PASS tb_cluster");
    end else begin
      $display("TEST FAIL tb_cluster: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(100_000_000);
    $error("watchdog");
    $display("TEST FAIL tb_cluster: watchdog");
    $finish;
  end

endmodule
