// -----------------------------------------------------------------------------
// cgt_fp_add.sv
// Pipelined binary32 adder
// -----------------------------------------------------------------------------

module cgt_fp_add #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [31:0]          in_a,
  input  logic [31:0]          in_b,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          out_result,
  output logic                 out_nonfinite,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int LATENCY = 4;

  // ===========================================================================
  // Valid and tag pipeline
  // ===========================================================================

  logic [LATENCY:0]     valid_stage;
  logic [TAG_WIDTH-1:0] tag_stage [LATENCY+1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[LATENCY-1:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_stage[0] <= in_tag;
    for (int i = 1; i <= LATENCY; i++) begin
      tag_stage[i] <= tag_stage[i-1];
    end
  end

  assign out_valid = valid_stage[LATENCY];
  assign out_tag   = tag_stage[LATENCY];

  // ===========================================================================
  // Stage 0: operand registers
  // ===========================================================================

  logic [31:0] a_0;
  logic [31:0] b_0;

  always_ff @(posedge clk) begin
    a_0 <= in_a;
    b_0 <= in_b;
  end

  // ===========================================================================
  // Stage 1: unpack, order by magnitude
  // ===========================================================================

  logic zero_a;
  logic zero_b;
  logic infinite_a;
  logic infinite_b;
  logic nan_a;
  logic nan_b;

  // Classify, with subnormals taken as zeros
  assign zero_a     = a_0[30:23] == 8'h00;
  assign zero_b     = b_0[30:23] == 8'h00;
  assign infinite_a = (a_0[30:23] == 8'hff) & (a_0[22:0] == 23'd0);
  assign infinite_b = (b_0[30:23] == 8'hff) & (b_0[22:0] == 23'd0);
  assign nan_a      = (a_0[30:23] == 8'hff) & (a_0[22:0] != 23'd0);
  assign nan_b      = (b_0[30:23] == 8'hff) & (b_0[22:0] != 23'd0);

  // Larger magnitude first, so the difference is never negative
  logic [30:0] magnitude_a;
  logic [30:0] magnitude_b;
  logic        swap;
  logic [31:0] larger;
  logic [30:0] smaller;
  logic        smaller_zero;

  assign magnitude_a  = zero_a ? 31'd0 : a_0[30:0];
  assign magnitude_b  = zero_b ? 31'd0 : b_0[30:0];
  assign swap         = magnitude_b > magnitude_a;
  assign larger       = swap ? b_0 : a_0;
  assign smaller      = swap ? a_0[30:0] : b_0[30:0];
  assign smaller_zero = swap ? zero_a : zero_b;

  logic [7:0] exponent_difference;
  logic [5:0] align_shift;

  assign exponent_difference = larger[30:23] - smaller[30:23];
  assign align_shift         = (exponent_difference > 8'd49) ? 6'd49 : exponent_difference[5:0];

  // Special results
  logic subtract;
  logic special_nan;
  logic special_infinite;
  logic special_sign;

  assign subtract         = a_0[31] ^ b_0[31];
  assign special_nan      = nan_a | nan_b | (infinite_a & infinite_b & subtract);
  assign special_infinite = infinite_a | infinite_b;
  assign special_sign     = infinite_a ? a_0[31] : b_0[31];

  // ---------------------------------------------------------------------------
  // Stage 1 registers
  // ---------------------------------------------------------------------------

  logic [23:0] significand_large_1;
  logic [23:0] significand_small_1;
  logic [7:0]  exponent_large_1;
  logic [5:0]  align_shift_1;
  logic        sign_large_1;
  logic        subtract_1;
  logic        special_nan_1;
  logic        special_infinite_1;
  logic        special_sign_1;

  // A zero larger operand means both are zero, and its significand must then
  // be zero as well.
  always_ff @(posedge clk) begin
    significand_large_1 <= (larger[30:23] == 8'h00) ? 24'd0 : {1'b1, larger[22:0]};
    significand_small_1 <= smaller_zero ? 24'd0 : {1'b1, smaller[22:0]};
    exponent_large_1    <= larger[30:23];
    align_shift_1       <= align_shift;
    sign_large_1        <= larger[31];
    subtract_1          <= subtract;
    special_nan_1       <= special_nan;
    special_infinite_1  <= special_infinite;
    special_sign_1      <= special_sign;
  end

  // ===========================================================================
  // Stage 2: align and add
  // ===========================================================================

  // The window is 27 bits. The larger significand sits at bits 26 to 3 and
  // bit 0 is the sticky bit of smaller bits shifted below bit 1.
  logic [49:0] small_shifted;
  logic [26:0] small_window;
  logic [27:0] small_operand;

  assign small_shifted = {significand_small_1, 26'd0} >> align_shift_1;
  assign small_window  = {small_shifted[49:24], |small_shifted[23:0]};
  assign small_operand = {1'b0, small_window} ^ {28{subtract_1}};

  logic [27:0] sum_2;
  logic [7:0]  exponent_large_2;
  logic        sign_large_2;
  logic        subtract_2;
  logic        special_nan_2;
  logic        special_infinite_2;
  logic        special_sign_2;

  always_ff @(posedge clk) begin
    sum_2              <= {1'b0, significand_large_1, 3'd0} + small_operand + 28'(subtract_1);
    exponent_large_2   <= exponent_large_1;
    sign_large_2       <= sign_large_1;
    subtract_2         <= subtract_1;
    special_nan_2      <= special_nan_1;
    special_infinite_2 <= special_infinite_1;
    special_sign_2     <= special_sign_1;
  end

  // ===========================================================================
  // Stage 3: normalize
  // ===========================================================================

  logic [4:0]  leading_zeros;
  logic [26:0] normalized;
  logic        sum_zero;
  logic        sign_sum;

  cgt_fp_lzc #(
    .WIDTH       (28),
    .COUNT_WIDTH (5)
  ) u_lzc (
    .value (sum_2),
    .count (leading_zeros)
  );

  assign normalized = 27'(sum_2 << leading_zeros);
  assign sum_zero   = sum_2 == 28'd0;

  // An exact zero is +0 unless both operands carry the same sign
  always_comb begin
    if (special_infinite_2) begin
      sign_sum = special_sign_2;
    end else if (sum_zero) begin
      sign_sum = sign_large_2 & !subtract_2;
    end else begin
      sign_sum = sign_large_2;
    end
  end

  logic [22:0] fraction_3;
  logic        round_3;
  logic        sticky_3;
  logic [9:0]  exponent_3;
  logic        sign_3;
  logic        zero_3;
  logic        special_nan_3;
  logic        special_infinite_3;

  always_ff @(posedge clk) begin
    fraction_3         <= normalized[26:4];
    round_3            <= normalized[3];
    sticky_3           <= |normalized[2:0];
    exponent_3         <= 10'(exponent_large_2) + 10'd1 - 10'(leading_zeros);
    sign_3             <= sign_sum;
    zero_3             <= sum_zero;
    special_nan_3      <= special_nan_2;
    special_infinite_3 <= special_infinite_2;
  end

  // ===========================================================================
  // Stage 4: round and pack
  // ===========================================================================

  logic [31:0] result;
  logic        nonfinite;

  cgt_fp_round u_round (
    .sign        (sign_3),
    .exponent    (exponent_3),
    .fraction    (fraction_3),
    .round_bit   (round_3),
    .sticky_bit  (sticky_3),
    .zero        (zero_3),
    .nan         (special_nan_3),
    .infinite    (special_infinite_3),
    .result      (result),
    .nonfinite   (nonfinite)
  );

  always_ff @(posedge clk) begin
    out_result    <= result;
    out_nonfinite <= nonfinite;
  end

endmodule
