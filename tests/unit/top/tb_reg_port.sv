// -----------------------------------------------------------------------------
// tb_reg_port.sv
// Unit testbench of the register port crossing
// -----------------------------------------------------------------------------

module tb_reg_port;

  localparam int CLK_HALF     = 588;
  localparam int REG_CLK_HALF = 5000;
  localparam int ACCESS_LIMIT = 200;

  localparam logic [15:0] ADDR_ID             = 16'h00;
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

  int errors = 0;
  int seed   = 1;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  // Random phase between the two clocks, fixed by the seed
  initial begin
    int phase;
    void'($value$plusargs("seed=%d", seed));
    phase = $urandom(seed) % (2 * REG_CLK_HALF);
    #(phase);
    forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
  end

  initial begin
    #(37);
    forever #(CLK_HALF) clk = ~clk;
  end

  logic core_port_rst_n;
  logic core_rst_n;
  logic reg_port_rst_n;
  logic reg_rst_n_internal;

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

  // ===========================================================================
  // Device under test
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

  logic        solve_busy    = 1'b0;
  logic        xfer_busy     = 1'b1;
  logic        start_pending = 1'b0;
  logic        west_up       = 1'b1;
  logic        east_up       = 1'b0;
  logic        status_clear  = 1'b0;
  logic [6:0]  status_set    = '0;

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
    .west_up            (west_up),
    .east_up            (east_up),
    .status_clear       (status_clear),
    .status_set         (status_set),
    .iter               (16'h1234),
    .result_g           (32'h1111_2222),
    .result_d           (32'h3333_4444),
    .alpha              (32'h5555_6666),
    .beta               (32'h7777_8888),
    .perf_sweep         (16'h0801),
    .perf_reduction     (16'h00e2),
    .perf_iteration     (16'h08e4)
  );

  // ===========================================================================
  // Host driver
  // ===========================================================================

  // Four-phase handshake, ended early by a reset of the port
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic completed);
    int cycles;
    completed = 1'b0;
    read_data = '0;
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
    end while (!reg_ack && reg_rst_n && cycles < ACCESS_LIMIT);
    if (reg_ack) begin
      read_data = reg_rdata;
      completed = 1'b1;
    end else if (cycles >= ACCESS_LIMIT) begin
      $error("access to %h got no reg_ack", address);
      errors++;
    end
    #(1000);
    reg_req = 1'b0;
    cycles  = 0;
    while (reg_ack && cycles < ACCESS_LIMIT) begin
      @(posedge reg_clk);
      cycles++;
    end
    if (cycles >= ACCESS_LIMIT) begin
      $error("reg_ack stayed high after the request fell");
      errors++;
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        completed;
    access(1'b1, address, data, unused, completed);
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    logic        completed;
    access(1'b0, address, '0, value, completed);
    if (value !== expected) begin
      $error("read %h: %h, expected %h", address, value, expected);
      errors++;
    end
  endtask

  // ===========================================================================
  // Port checks
  // ===========================================================================

  int reg_reset_edges  = 0;
  int core_reset_edges = 0;

  always @(posedge reg_clk) begin
    reg_reset_edges <= reg_rst_n ? 0 : reg_reset_edges + 1;
  end

  always @(posedge clk) begin
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
  end

  // The port flop falls on the third edge after the pin
  always @(posedge reg_clk) begin
    if (reg_reset_edges >= 3 && reg_ack) begin
      $error("reg_ack high while the register port is in reset");
      errors++;
    end
  end

  logic reg_ack_before = 1'b0;

  always @(posedge reg_clk) begin
    reg_ack_before <= reg_ack;
    if (reg_ack && !reg_ack_before && !rst_n) begin
      $error("reg_ack rose while the core is in reset");
      errors++;
    end
  end

  // Command pulses
  int          commands = 0;
  logic [2:0]  last_command;

  always @(posedge clk) begin
    if (cmd_valid) begin
      commands++;
      last_command = {cmd_unload, cmd_load, cmd_start};
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  task automatic release_resets();
    #(3 * 2 * REG_CLK_HALF + 321);
    rst_n = 1'b1;
    #(777);
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
  endtask

  task automatic pulse_status(input logic [6:0] bits);
    @(posedge clk);
    #(100);
    status_set = bits;
    @(posedge clk);
    #(100);
    status_set = '0;
  endtask

  logic [31:0] value;
  logic        completed;
  int          commands_before;

  initial begin
    release_resets();

    // Reset values and read-only values
    check_register(ADDR_ID,             32'h4347_5401);
    check_register(ADDR_CTRL,           32'h0000_000e);
    check_register(ADDR_CMD,            32'h0000_0000);
    check_register(ADDR_STATUS,         32'h0000_000a);
    check_register(ADDR_TOL,            32'h0000_0000);
    check_register(ADDR_MAX_ITER,       32'h0000_0010);
    check_register(ADDR_ITER,           32'h0000_1234);
    check_register(ADDR_XFER,           32'h0000_0000);
    check_register(ADDR_RESULT_G,       32'h1111_2222);
    check_register(ADDR_RESULT_D,       32'h3333_4444);
    check_register(ADDR_ALPHA,          32'h5555_6666);
    check_register(ADDR_BETA,           32'h7777_8888);
    check_register(ADDR_PERF_SWEEP,     32'h0000_0801);
    check_register(ADDR_PERF_REDUCTION, 32'h0000_00e2);
    check_register(ADDR_PERF_ITERATION, 32'h0000_08e4);

    // Writable fields only
    write_register(ADDR_CTRL, 32'hffff_fff1);
    check_register(ADDR_CTRL, 32'h0000_0011);
    write_register(ADDR_TOL, 32'h3a83_126f);
    check_register(ADDR_TOL, 32'h3a83_126f);
    write_register(ADDR_MAX_ITER, 32'hdead_0123);
    check_register(ADDR_MAX_ITER, 32'h0000_0123);
    write_register(ADDR_XFER, 32'hffff_ffff);
    check_register(ADDR_XFER, 32'h00ff_ff17);
    write_register(ADDR_ID, 32'h0);
    check_register(ADDR_ID, 32'h4347_5401);
    write_register(ADDR_ITER, 32'h0);
    check_register(ADDR_ITER, 32'h0000_1234);

    // Unmapped words and byte offsets
    write_register(16'h003c, 32'hffff_ffff);
    check_register(16'h003c, 32'h0);
    check_register(16'h0040, 32'h0);
    check_register(16'h1010, 32'h0);
    check_register(16'hfffc, 32'h0);
    check_register(16'h0013, 32'h3a83_126f);

    // Commands, one pulse a write
    commands_before = commands;
    write_register(ADDR_CMD, 32'h0000_0005);
    if (commands != commands_before + 1 || last_command != 3'b101) begin
      $error("CMD write gave %0d pulses, bits %b", commands - commands_before, last_command);
      errors++;
    end

    // Sticky bits, clear by W1C and set-wins
    pulse_status(7'b001_0011);
    check_register(ADDR_STATUS, 32'h0000_130a);
    if (!reg_irq) begin
      $error("reg_irq low with DONE and IRQ_ENABLE");
      errors++;
    end
    write_register(ADDR_STATUS, 32'h0000_0100);
    check_register(ADDR_STATUS, 32'h0000_120a);
    if (reg_irq) begin
      $error("reg_irq high after DONE was cleared");
      errors++;
    end
    fork
      write_register(ADDR_STATUS, 32'h0000_0200);
      begin
        @(posedge clk);
        status_set = 7'b000_0010;
        repeat (80) @(posedge clk);
        status_set = '0;
      end
    join
    check_register(ADDR_STATUS, 32'h0000_120a);
    @(posedge clk);
    #(100);
    status_clear = 1'b1;
    @(posedge clk);
    #(100);
    status_clear = 1'b0;
    check_register(ADDR_STATUS, 32'h0000_000a);
    pulse_status(7'b100_0000);
    check_register(ADDR_STATUS, 32'h0000_400a);
    write_register(ADDR_STATUS, 32'h0000_4000);

    // Register port reset in the middle of a write, at a random point
    for (int trial = 0; trial < 8; trial++) begin
      fork
        access(1'b1, ADDR_TOL, 32'h4000_0000 + trial, value, completed);
        begin
          #(1000 + $urandom % 90000);
          reg_rst_n = 1'b0;
          #(4 * 2 * REG_CLK_HALF + $urandom % 9000);
          reg_rst_n = 1'b1;
        end
      join
      // A request in the first cycle after the release is served
      @(posedge reg_clk);
      while (!reg_port_rst_n) begin
        @(posedge reg_clk);
      end
      write_register(ADDR_MAX_ITER, 32'h0000_0100 + trial);
      check_register(ADDR_MAX_ITER, 32'h0000_0100 + trial);
    end

    // Core reset in the middle of a write: served on the reset registers
    for (int trial = 0; trial < 8; trial++) begin
      fork
        access(1'b1, ADDR_TOL, 32'h5000_0000 + trial, value, completed);
        begin
          #(1000 + $urandom % 15000);
          rst_n = 1'b0;
          #(20 * 2 * CLK_HALF + $urandom % 9000);
          rst_n = 1'b1;
        end
      join
      if (!completed) begin
        $error("write in flight during a core reset was not acknowledged");
        errors++;
      end
      check_register(ADDR_TOL, 32'h5000_0000 + trial);
      check_register(ADDR_MAX_ITER, 32'h0000_0010);
    end

    // Core reset in the middle of a read returns the reset value
    write_register(ADDR_CTRL, 32'h0000_0001);
    fork
      access(1'b0, ADDR_CTRL, '0, value, completed);
      begin
        #(3000);
        rst_n = 1'b0;
        #(30 * 2 * CLK_HALF);
        rst_n = 1'b1;
      end
    join
    if (value !== 32'h0000_000e) begin
      $error("read in flight during a core reset gave %h", value);
      errors++;
    end

    repeat (10) @(posedge reg_clk);
    if (errors == 0) begin
      $display("TEST PASS tb_reg_port");
    end else begin
      $display("TEST FAIL tb_reg_port: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $error("watchdog");
    $display("TEST FAIL tb_reg_port: watchdog");
    $finish;
  end

endmodule
