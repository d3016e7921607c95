// -----------------------------------------------------------------------------
// cgt_collector.sv
// Partial-sum tree of the eight tiles and reduction output
// -----------------------------------------------------------------------------

module cgt_collector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         clear,

  // partial sums from the spine stages, tile t in bit t
  input  logic [7:0]   psum_valid,
  input  logic [255:0] psum_g,
  input  logic [255:0] psum_d,

  // cluster sums
  output logic         red_tx_valid,
  output logic [63:0]  red_tx_data,
  output logic         all_captured,
  output logic         idle
);

  // Tags name the register that takes the adder result
  localparam logic [3:0] TAG_G0    = 4'd0;
  localparam logic [3:0] TAG_G1    = 4'd1;
  localparam logic [3:0] TAG_G2    = 4'd2;
  localparam logic [3:0] TAG_G3    = 4'd3;
  localparam logic [3:0] TAG_D0    = 4'd4;
  localparam logic [3:0] TAG_D1    = 4'd5;
  localparam logic [3:0] TAG_D2    = 4'd6;
  localparam logic [3:0] TAG_D3    = 4'd7;
  localparam logic [3:0] TAG_SUM_G = 4'd8;
  localparam logic [3:0] TAG_SUM_D = 4'd9;

  localparam logic [4:0] LAST_STEP = 5'd19;

  // ===========================================================================
  // Tree schedule
  // ===========================================================================

  // One adder runs the tree of g and d. Each step adds an even register to
  // the odd one above it and writes the sum back into the lower half of the
  // same bank, so the next level again pairs even with odd. The adder needs
  // 6 cycles from an issue to a dependent issue, hence the idle steps.
  logic       running;
  logic [4:0] step;
  logic       issue;
  logic [2:0] select;
  logic [3:0] destination;

  always_comb begin
    issue       = running;
    select      = 3'd0;
    destination = TAG_G0;
    case (step)
      5'd0:    begin select = 3'd0; destination = TAG_G0;    end
      5'd1:    begin select = 3'd1; destination = TAG_G1;    end
      5'd2:    begin select = 3'd4; destination = TAG_D0;    end
      5'd3:    begin select = 3'd5; destination = TAG_D1;    end
      5'd4:    begin select = 3'd2; destination = TAG_G2;    end
      5'd5:    begin select = 3'd3; destination = TAG_G3;    end
      5'd6:    begin select = 3'd6; destination = TAG_D2;    end
      5'd7:    begin select = 3'd7; destination = TAG_D3;    end
      5'd8:    begin select = 3'd0; destination = TAG_G0;    end
      5'd9:    begin select = 3'd4; destination = TAG_D0;    end
      5'd11:   begin select = 3'd1; destination = TAG_G1;    end
      5'd13:   begin select = 3'd5; destination = TAG_D1;    end
      5'd17:   begin select = 3'd0; destination = TAG_SUM_G; end
      5'd19:   begin select = 3'd4; destination = TAG_SUM_D; end
      default: issue = 1'b0;
    endcase
  end

  // ===========================================================================
  // Input registers
  // ===========================================================================

  // Bank b holds g (b = 0) or d (b = 1) of tile t in slot t
  logic [7:0]  captured;
  logic [31:0] bank [2][8];
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  logic        sum_valid;
  logic [31:0] sum;
  logic [3:0]  sum_tag;

  assign all_captured = &captured;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured <= 8'd0;
    end else if (clear || all_captured) begin
      captured <= 8'd0;
    end else begin
      captured <= captured | psum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step    <= 5'd0;
    end else if (all_captured && !clear) begin
      running <= 1'b1;
      step    <= 5'd0;
    end else if (running) begin
      step <= step + 5'd1;
      if (step == LAST_STEP) begin
        running <= 1'b0;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar t = 0; t < 8; t++) begin : g_slot
      logic        write_back;
      logic        slot_clk;
      logic [31:0] slot_in;
      logic [31:0] slot_value;

      // Only the lower four slots of a bank take sums back
      if (t < 4) begin : g_back
        assign write_back = sum_valid && (sum_tag == 4'(4 * b + t));
        assign slot_in    = write_back ? sum : (b == 0 ? psum_g[32*t +: 32] : psum_d[32*t +: 32]);
      end else begin : g_only
        assign write_back = 1'b0;
        assign slot_in    = b == 0 ? psum_g[32*t +: 32] : psum_d[32*t +: 32];
      end

      cgt_clock_gate u_gate_slot (
        .clk         (clk),
        .enable      (psum_valid[t] | write_back),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_value <= slot_in;
      end

      assign bank[b][t] = slot_value;
    end
  end

  // Even slot on a and odd slot on b, with select bit 2 picking the bank
  assign operand_a = bank[select[2]][{select[1:0], 1'b0}];
  assign operand_b = bank[select[2]][{select[1:0], 1'b1}];

  // ===========================================================================
  // Adder
  // ===========================================================================

  // Non-finite sums are flagged from the finished sums by the sequencer
  logic unused_nonfinite;

  cgt_fp_add #(
    .TAG_WIDTH (4)
  ) u_add (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (issue),
    .in_a          (operand_a),
    .in_b          (operand_b),
    .in_tag        (destination),
    .out_valid     (sum_valid),
    .out_result    (sum),
    .out_nonfinite (unused_nonfinite),
    .out_tag       (sum_tag)
  );

  // ===========================================================================
  // Reduction output
  // ===========================================================================

  logic sums_pending;

  always_ff @(posedge clk) begin
    if (sum_valid && sum_tag == TAG_SUM_G) begin
      red_tx_data[31:0] <= sum;
    end
    if (sum_valid && sum_tag == TAG_SUM_D) begin
      red_tx_data[63:32] <= sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      red_tx_valid <= 1'b0;
    end else begin
      red_tx_valid <= sum_valid && (sum_tag == TAG_SUM_D);
    end
  end

  // Busy from the first capture until the sums leave
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sums_pending <= 1'b0;
    end else if (all_captured && !clear) begin
      sums_pending <= 1'b1;
    end else if (red_tx_valid) begin
      sums_pending <= 1'b0;
    end
  end

  assign idle = (captured == 8'd0) & !sums_pending;

endmodule
