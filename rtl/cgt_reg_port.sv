// -----------------------------------------------------------------------------
// cgt_reg_port.sv
// Register port handshake, clock crossing and registers
// -----------------------------------------------------------------------------

module cgt_reg_port (
  // register port clock domain
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_port_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // core clock domain
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  // configuration
  output logic        ctrl_x0_zero,
  output logic        ctrl_loopback,
  output logic        ctrl_west_boundary,
  output logic        ctrl_east_boundary,
  output logic [31:0] tol,
  output logic [15:0] max_iter,
  output logic [2:0]  xfer_plane,
  output logic        xfer_row,
  output logic [7:0]  xfer_first,
  output logic [7:0]  xfer_count,

  // commands
  output logic        cmd_valid,
  output logic        cmd_start,
  output logic        cmd_load,
  output logic        cmd_unload,

  // status
  input  logic        solve_busy,
  input  logic        xfer_busy,
  input  logic        start_pending,
  input  logic        west_up,
  input  logic        east_up,
  input  logic        status_clear,
  input  logic [6:0]  status_set,

  // read-only values
  input  logic [15:0] iter,
  input  logic [31:0] result_g,
  input  logic [31:0] result_d,
  input  logic [31:0] alpha,
  input  logic [31:0] beta,
  input  logic [15:0] perf_sweep,
  input  logic [15:0] perf_reduction,
  input  logic [15:0] perf_iteration
);

  localparam logic [31:0] ID_VALUE   = 32'h4347_5401;
  localparam logic [4:0]  CTRL_RESET = 5'h0e;

  localparam logic [3:0] INDEX_ID             = 4'd0;
  localparam logic [3:0] INDEX_CTRL           = 4'd1;
  localparam logic [3:0] INDEX_CMD            = 4'd2;
  localparam logic [3:0] INDEX_STATUS         = 4'd3;
  localparam logic [3:0] INDEX_TOL            = 4'd4;
  localparam logic [3:0] INDEX_MAX_ITER       = 4'd5;
  localparam logic [3:0] INDEX_ITER           = 4'd6;
  localparam logic [3:0] INDEX_XFER           = 4'd7;
  localparam logic [3:0] INDEX_RESULT_G       = 4'd8;
  localparam logic [3:0] INDEX_RESULT_D       = 4'd9;
  localparam logic [3:0] INDEX_ALPHA          = 4'd10;
  localparam logic [3:0] INDEX_BETA           = 4'd11;
  localparam logic [3:0] INDEX_PERF_SWEEP     = 4'd12;
  localparam logic [3:0] INDEX_PERF_REDUCTION = 4'd13;
  localparam logic [3:0] INDEX_PERF_ITERATION = 4'd14;

  // ===========================================================================
  // Request side (reg_clk)
  // ===========================================================================

  logic        request_level;
  logic        request_we;
  logic [13:0] request_word;
  logic [31:0] request_wdata;
  logic [1:0]  unused_byte_offset;

  // Registers are words, so the byte offset is ignored
  assign unused_byte_offset = reg_addr[1:0];

  always_ff @(posedge reg_clk) begin
    if (!reg_port_rst_n) begin
      request_level <= 1'b0;
    end else begin
      request_level <= reg_req;
    end
  end

  // The access is held in reg_clk flops from the edge where the request
  // level rises. The core reads them without synchronisers, because they do
  // not change until the next request. The constraints bound that delay.
  always_ff @(posedge reg_clk) begin
    if (reg_req && !request_level) begin
      request_we    <= reg_we;
      request_word  <= reg_addr[15:2];
      request_wdata <= reg_wdata;
    end
  end

  // ===========================================================================
  // Acknowledge side (reg_clk)
  // ===========================================================================

  logic        ack_level;
  logic        ack_synchronised;
  logic [31:0] read_hold;
  logic        irq_level;

  cgt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (ack_level),
    .sync_out (ack_synchronised)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_port_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= ack_synchronised;
    end
  end

  // Read data is stable in the core while its ack level is high
  always_ff @(posedge reg_clk) begin
    if (ack_synchronised && !reg_ack) begin
      reg_rdata <= read_hold;
    end
  end

  cgt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_irq_sync (
    .clk      (reg_clk),
    .rst_n    (reg_port_rst_n),
    .async_in (irq_level),
    .sync_out (reg_irq)
  );

  // ===========================================================================
  // Access in the core (clk)
  // ===========================================================================

  logic request_synchronised;
  logic access;
  logic write;

  // Not reset by the core reset, so that the request level still reaches
  // the ack level through a core reset. The register port reset clears the
  // request level itself.
  cgt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request_level),
    .sync_out (request_synchronised)
  );

  // The access runs in the cycle before the ack level rises, and only while
  // the core is out of reset, so an access in flight during a core reset is
  // served on the reset registers. The ack level falls only after the
  // request does: a reset never cuts it into a runt that reg_clk may or may
  // not catch.
  assign access = request_synchronised & !ack_level & rst_n;
  assign write  = access & request_we;

  always_ff @(posedge clk) begin
    ack_level <= request_synchronised & (ack_level | access);
  end

  // Address decode
  logic       mapped;
  logic [3:0] index;

  assign mapped = request_word[13:4] == 10'd0;
  assign index  = request_word[3:0];

  logic write_ctrl;
  logic write_cmd;
  logic write_status;
  logic write_tol;
  logic write_max_iter;
  logic write_xfer;

  assign write_ctrl     = write & mapped & (index == INDEX_CTRL);
  assign write_cmd      = write & mapped & (index == INDEX_CMD);
  assign write_status   = write & mapped & (index == INDEX_STATUS);
  assign write_tol      = write & mapped & (index == INDEX_TOL);
  assign write_max_iter = write & mapped & (index == INDEX_MAX_ITER);
  assign write_xfer     = write & mapped & (index == INDEX_XFER);

  // ===========================================================================
  // Registers (clk)
  // ===========================================================================

  logic       ctrl_irq_enable;
  logic [6:0] sticky;
  logic [6:0] sticky_clear;
  logic [6:0] sticky_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {ctrl_irq_enable, ctrl_east_boundary, ctrl_west_boundary, ctrl_loopback, ctrl_x0_zero} <= CTRL_RESET;
      tol        <= 32'd0;
      max_iter   <= 16'h0010;
      xfer_plane <= 3'd0;
      xfer_row   <= 1'b0;
      xfer_first <= 8'd0;
      xfer_count <= 8'd0;
    end else begin
      if (write_ctrl) begin
        {ctrl_irq_enable, ctrl_east_boundary, ctrl_west_boundary, ctrl_loopback, ctrl_x0_zero} <= request_wdata[4:0];
      end
      if (write_tol) begin
        tol <= request_wdata;
      end
      if (write_max_iter) begin
        max_iter <= request_wdata[15:0];
      end
      if (write_xfer) begin
        xfer_plane <= request_wdata[2:0];
        xfer_row   <= request_wdata[4];
        xfer_first <= request_wdata[15:8];
        xfer_count <= request_wdata[23:16];
      end
    end
  end

  // Command pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= write_cmd;
    end
  end

  always_ff @(posedge clk) begin
    if (write_cmd) begin
      cmd_start  <= request_wdata[0];
      cmd_load   <= request_wdata[1];
      cmd_unload <= request_wdata[2];
    end
  end

  // Sticky STATUS bits 14:8, where a bit being set wins over its clear
  assign sticky_clear = (write_status ? request_wdata[14:8] : 7'd0) | {1'b0, {6{status_clear}}};

  assign sticky_next = (sticky & ~sticky_clear) | status_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= 7'd0;
    end else begin
      sticky <= sticky_next;
    end
  end

  // Interrupt level toward reg_clk
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= sticky[0] & ctrl_irq_enable;
    end
  end

  // ===========================================================================
  // Read data (clk)
  // ===========================================================================

  // STATUS reads the sticky bits as they stand after the access's edge.
  // Their set pulses come one edge after the levels change, so reading the
  // register itself would show BUSY low and DONE low for a cycle.

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (mapped) begin
      case (index)
        INDEX_ID:             read_value = ID_VALUE;
        INDEX_CTRL:           read_value = {27'd0, ctrl_irq_enable, ctrl_east_boundary, ctrl_west_boundary, ctrl_loopback, ctrl_x0_zero};
        INDEX_STATUS:         read_value = {17'd0, sticky_next, 3'd0, east_up, west_up, start_pending, xfer_busy, solve_busy};
        INDEX_TOL:            read_value = tol;
        INDEX_MAX_ITER:       read_value = {16'd0, max_iter};
        INDEX_ITER:           read_value = {16'd0, iter};
        INDEX_XFER:           read_value = {8'd0, xfer_count, xfer_first, 3'd0, xfer_row, 1'b0, xfer_plane};
        INDEX_RESULT_G:       read_value = result_g;
        INDEX_RESULT_D:       read_value = result_d;
        INDEX_ALPHA:          read_value = alpha;
        INDEX_BETA:           read_value = beta;
        INDEX_PERF_SWEEP:     read_value = {16'd0, perf_sweep};
        INDEX_PERF_REDUCTION: read_value = {16'd0, perf_reduction};
        INDEX_PERF_ITERATION: read_value = {16'd0, perf_iteration};
        default:              read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_hold <= read_value;
    end
  end

endmodule
