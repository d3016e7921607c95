// -----------------------------------------------------------------------------
// reset_harness.sv
// Four-state reset run of cgt_cluster
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_harness;

  localparam real CLK_PERIOD_NS     = 1.176;
  localparam real REG_CLK_PERIOD_NS = 10.0;
  localparam real REG_CLK_PHASE_NS  = 3.31;
  localparam int  ACK_TIMEOUT       = 64;

  // Data inputs are left unknown with +inputs=unknown, and are then defined
  // only while their request is raised.
  bit unknown_data;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic         clk     = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n;
  logic         reg_rst_n;

  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_irq;

  logic         noc_in_valid;
  logic         noc_in_ready;
  logic [255:0] noc_in_data;
  logic         noc_out_valid;
  logic         noc_out_ready;
  logic [255:0] noc_out_data;

  logic         halo_w_tx_up;
  logic         halo_w_tx_valid;
  logic         halo_w_tx_row;
  logic [63:0]  halo_w_tx_data;
  logic         halo_w_tx_credit;
  logic         halo_w_rx_up;
  logic         halo_w_rx_valid;
  logic         halo_w_rx_row;
  logic [63:0]  halo_w_rx_data;
  logic         halo_w_rx_credit;

  logic         halo_e_tx_up;
  logic         halo_e_tx_valid;
  logic         halo_e_tx_row;
  logic [63:0]  halo_e_tx_data;
  logic         halo_e_tx_credit;
  logic         halo_e_rx_up;
  logic         halo_e_rx_valid;
  logic         halo_e_rx_row;
  logic [63:0]  halo_e_rx_data;
  logic         halo_e_rx_credit;

  logic         red_tx_valid;
  logic [63:0]  red_tx_data;
  logic         red_rx_valid;
  logic [63:0]  red_rx_data;

  logic         scan_en;
  logic         scan_mode;
  logic [18:0]  scan_in;
  logic [18:0]  scan_out;

  cgt_cluster dut (.*);

  // ===========================================================================
  // Clocks
  // ===========================================================================

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(REG_CLK_PHASE_NS);
    forever #(REG_CLK_PERIOD_NS / 2) reg_clk = ~reg_clk;
  end

  // ===========================================================================
  // Control outputs
  // ===========================================================================

  wire [8:0] core_controls = {noc_in_ready, noc_out_valid, halo_w_tx_up, halo_e_tx_up,
                              halo_w_tx_valid, halo_e_tx_valid, halo_w_rx_credit,
                              halo_e_rx_credit, red_tx_valid};
  wire [1:0] reg_controls  = {reg_ack, reg_irq};

  string core_names [9] = '{"noc_in_ready", "noc_out_valid", "halo_w_tx_up", "halo_e_tx_up",
                            "halo_w_tx_valid", "halo_e_tx_valid", "halo_w_rx_credit",
                            "halo_e_rx_credit", "red_tx_valid"};
  string reg_names [2]  = '{"reg_ack", "reg_irq"};

  // ===========================================================================
  // Checks
  // ===========================================================================

  // Rising edges of each clock since its reset pin fell. A domain is judged
  // from the third edge of its first reset on: two for the synchroniser and
  // one for the port flops.
  int core_reset_edges = 0;
  int reg_reset_edges  = 0;
  bit core_judged      = 1'b0;
  bit reg_judged       = 1'b0;
  int errors           = 0;

  always @(posedge clk) begin
    core_reset_edges <= rst_n === 1'b0 ? core_reset_edges + 1 : 0;
  end

  always @(posedge reg_clk) begin
    reg_reset_edges <= reg_rst_n === 1'b0 ? reg_reset_edges + 1 : 0;
  end

  task automatic report(string text);
    errors++;
    if (errors <= 20) begin
      $error("%s at %0.3f ns", text, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (core_reset_edges >= 3) begin
      core_judged = 1'b1;
    end
    for (int index = 0; index < 9; index++) begin
      if (core_judged && $isunknown(core_controls[8 - index])) begin
        report($sformatf("%s is %b", core_names[index], core_controls[8 - index]));
      end else if (core_reset_edges >= 3 && core_controls[8 - index] !== 1'b0) begin
        report($sformatf("%s is %b during the core reset", core_names[index], core_controls[8 - index]));
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_reset_edges >= 3) begin
      reg_judged = 1'b1;
    end
    for (int index = 0; index < 2; index++) begin
      if (reg_judged && $isunknown(reg_controls[1 - index])) begin
        report($sformatf("%s is %b", reg_names[index], reg_controls[1 - index]));
      end else if (reg_reset_edges >= 3 && reg_controls[1 - index] !== 1'b0) begin
        report($sformatf("%s is %b during the register port reset", reg_names[index],
                         reg_controls[1 - index]));
      end
    end
  end

  // ===========================================================================
  // Inputs
  // ===========================================================================

  task automatic idle_inputs();
    reg_req          = 1'b0;
    noc_in_valid     = 1'b0;
    noc_out_ready    = 1'b0;
    halo_w_tx_credit = 1'b0;
    halo_w_rx_up     = 1'b1;
    halo_w_rx_valid  = 1'b0;
    halo_e_tx_credit = 1'b0;
    halo_e_rx_up     = 1'b1;
    halo_e_rx_valid  = 1'b0;
    red_rx_valid     = 1'b0;
    scan_en          = 1'b0;
    scan_mode        = 1'b0;
    idle_data();
  endtask

  task automatic idle_data();
    reg_we         = unknown_data ? 'x : '0;
    reg_addr       = unknown_data ? 'x : '0;
    reg_wdata      = unknown_data ? 'x : '0;
    noc_in_data    = unknown_data ? 'x : '0;
    halo_w_rx_row  = unknown_data ? 'x : '0;
    halo_w_rx_data = unknown_data ? 'x : '0;
    halo_e_rx_row  = unknown_data ? 'x : '0;
    halo_e_rx_data = unknown_data ? 'x : '0;
    red_rx_data    = unknown_data ? 'x : '0;
    scan_in        = unknown_data ? 'x : '0;
  endtask

  // ===========================================================================
  // Register access
  // ===========================================================================

  task automatic wait_ack(logic level, string what);
    for (int cycle = 0; cycle < ACK_TIMEOUT; cycle++) begin
      @(negedge reg_clk);
      if (reg_ack === level) begin
        return;
      end
    end
    report($sformatf("reg_ack did not go %b for %s", level, what));
  endtask

  task automatic raise_request(logic write, logic [15:0] address, logic [31:0] data);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
  endtask

  task automatic finish_access(string what);
    wait_ack(1'b1, what);
    @(negedge reg_clk);
    reg_req = 1'b0;
    idle_data();
    wait_ack(1'b0, what);
    @(negedge reg_clk);
  endtask

  task automatic access(logic write, logic [15:0] address, logic [31:0] data, string what);
    @(negedge reg_clk);
    raise_request(write, address, data);
    finish_access(what);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    unknown_data = $test$plusargs("inputs=unknown");
    $display("reset run with %s data inputs", unknown_data ? "unknown" : "defined");

    // Both resets from the start. Assertions wait until the reset has reached
    // every flop, because a disable on an unknown reset does not disable.
    $assertoff(0, dut);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    idle_inputs();
    repeat (8) @(posedge reg_clk);
    $asserton(0, dut);
    #(REG_CLK_PERIOD_NS * 0.37);
    rst_n = 1'b1;
    #(REG_CLK_PERIOD_NS * 0.21);
    reg_rst_n = 1'b1;
    repeat (12) @(posedge reg_clk);

    access(1'b0, 16'h0000, '0, "ID after both resets");
    access(1'b1, 16'h0004, 32'h0000_001e, "CTRL write");
    access(1'b0, 16'h000c, '0, "STATUS read");

    // Core reset alone, with a register read in flight
    @(negedge reg_clk);
    raise_request(1'b0, 16'h0004, '0);
    repeat (2) @(posedge reg_clk);
    #(CLK_PERIOD_NS * 0.3);
    rst_n = 1'b0;
    repeat (24) @(posedge clk);
    #(CLK_PERIOD_NS * 0.45);
    rst_n = 1'b1;
    finish_access("the read across the core reset");
    access(1'b0, 16'h0004, '0, "CTRL after the core reset");

    // Register port reset alone, then a request in its first cycle
    @(negedge reg_clk);
    #(REG_CLK_PERIOD_NS * 0.1);
    reg_rst_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    #(REG_CLK_PERIOD_NS * 0.3);
    reg_rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
    @(negedge reg_clk);
    raise_request(1'b0, 16'h0000, '0);
    finish_access("ID in the first cycle after the register port reset");

    // Core reset alone, then a load beat offered in its first cycle
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(CLK_PERIOD_NS * 0.2);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    @(negedge clk);
    noc_in_valid = 1'b1;
    noc_in_data  = {4{64'h3f80_0000_4000_0000}};
    repeat (4) @(negedge clk);
    if (noc_in_ready !== 1'b0) begin
      report("a load beat was accepted with no load in progress");
    end
    noc_in_valid = 1'b0;
    idle_data();
    repeat (12) @(posedge reg_clk);

    if (errors == 0) begin
      $display("RESET SIM PASS");
    end else begin
      $display("RESET SIM FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(REG_CLK_PERIOD_NS * 400);
    $error("watchdog: the sequence did not end");
    $finish;
  end

endmodule
