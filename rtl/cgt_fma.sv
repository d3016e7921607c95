// -----------------------------------------------------------------------------
// cgt_fma.sv
// Pipelined binary32 fused multiply-add
// -----------------------------------------------------------------------------

module cgt_fma #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [31:0]          in_a,
  input  logic [31:0]          in_b,
  input  logic [31:0]          in_c,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          out_result,
  output logic                 out_nonfinite,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int LATENCY = 6;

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
  logic [31:0] c_0;

  always_ff @(posedge clk) begin
    a_0 <= in_a;
    b_0 <= in_b;
    c_0 <= in_c;
  end

  // ===========================================================================
  // Stage 1: unpack, exponents, partial products
  // ===========================================================================

  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [7:0]  exponent_c;
  logic        zero_a;
  logic        zero_b;
  logic        zero_c;
  logic        infinite_a;
  logic        infinite_b;
  logic        infinite_c;
  logic        nan_a;
  logic        nan_b;
  logic        nan_c;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic [23:0] significand_c;

  assign exponent_a = a_0[30:23];
  assign exponent_b = b_0[30:23];
  assign exponent_c = c_0[30:23];

  // Classify, with subnormals taken as zeros
  assign zero_a     = exponent_a == 8'h00;
  assign zero_b     = exponent_b == 8'h00;
  assign zero_c     = exponent_c == 8'h00;
  assign infinite_a = (exponent_a == 8'hff) & (a_0[22:0] == 23'd0);
  assign infinite_b = (exponent_b == 8'hff) & (b_0[22:0] == 23'd0);
  assign infinite_c = (exponent_c == 8'hff) & (c_0[22:0] == 23'd0);
  assign nan_a      = (exponent_a == 8'hff) & (a_0[22:0] != 23'd0);
  assign nan_b      = (exponent_b == 8'hff) & (b_0[22:0] != 23'd0);
  assign nan_c      = (exponent_c == 8'hff) & (c_0[22:0] != 23'd0);

  assign significand_a = zero_a ? 24'd0 : {1'b1, a_0[22:0]};
  assign significand_b = zero_b ? 24'd0 : {1'b1, b_0[22:0]};
  assign significand_c = zero_c ? 24'd0 : {1'b1, c_0[22:0]};

  // Signs and special results
  logic sign_product;
  logic subtract;
  logic product_infinite;
  logic product_zero;
  logic special_nan;
  logic special_infinite;
  logic special_sign;

  assign sign_product     = a_0[31] ^ b_0[31];
  assign subtract         = sign_product ^ c_0[31];
  assign product_infinite = infinite_a | infinite_b;
  assign product_zero     = zero_a | zero_b;

  assign special_nan = nan_a | nan_b | nan_c
                     | (product_infinite & product_zero)
                     | (product_infinite & infinite_c & subtract);
  assign special_infinite = product_infinite | infinite_c;
  assign special_sign     = product_infinite ? sign_product : c_0[31];

  // Addend alignment
  // The addend starts 2 bits above the product's top bit and moves right by
  // ea + eb - ec - 100. A negative shift is held at 0 and the window is then
  // anchored to the addend, which is exact because the product stays below a
  // quarter of the addend's ulp. A zero product also anchors to the addend.
  logic signed [10:0] shift_raw;
  logic               anchor_addend;
  logic [6:0]         align_shift;
  logic [9:0]         exponent_base;

  assign shift_raw = 11'(exponent_a) + 11'(exponent_b) - 11'(exponent_c) - 11'sd100;

  assign anchor_addend = product_zero | (shift_raw < 0 & !zero_c);

  always_comb begin
    if (anchor_addend || shift_raw < 0) begin
      align_shift = 7'd0;
    end else if (shift_raw > 11'sd99) begin
      align_shift = 7'd99;
    end else begin
      align_shift = shift_raw[6:0];
    end
  end

  // Biased exponent of a leading one at window bit 77
  assign exponent_base = anchor_addend ? 10'(exponent_c) + 10'd1
                                       : 10'(exponent_a) + 10'(exponent_b) - 10'd99;

  // ---------------------------------------------------------------------------
  // Stage 1 registers
  // ---------------------------------------------------------------------------

  logic [35:0] product_low_1;
  logic [35:0] product_high_1;
  logic [23:0] significand_c_1;
  logic [6:0]  align_shift_1;
  logic [9:0]  exponent_base_1;
  logic        sign_c_1;
  logic        subtract_1;
  logic        special_nan_1;
  logic        special_infinite_1;
  logic        special_sign_1;

  always_ff @(posedge clk) begin
    product_low_1      <= significand_a * significand_b[11:0];
    product_high_1     <= significand_a * significand_b[23:12];
    significand_c_1    <= significand_c;
    align_shift_1      <= align_shift;
    exponent_base_1    <= exponent_base;
    sign_c_1           <= c_0[31];
    subtract_1         <= subtract;
    special_nan_1      <= special_nan;
    special_infinite_1 <= special_infinite;
    special_sign_1     <= special_sign;
  end

  // ===========================================================================
  // Stage 2: product sum, addend shift
  // ===========================================================================

  // The window is 77 bits. The product sits at bits 50 to 3 and bit 0 is the
  // sticky bit of addend bits shifted below bit 1.
  logic [99:0] addend_shifted;

  assign addend_shifted = {significand_c_1, 76'd0} >> align_shift_1;

  logic [47:0] product_2;
  logic [76:0] addend_2;
  logic [9:0]  exponent_base_2;
  logic        sign_c_2;
  logic        subtract_2;
  logic        special_nan_2;
  logic        special_infinite_2;
  logic        special_sign_2;

  always_ff @(posedge clk) begin
    product_2          <= 48'(product_low_1) + {product_high_1, 12'd0};
    addend_2           <= {addend_shifted[99:24], |addend_shifted[23:0]};
    exponent_base_2    <= exponent_base_1;
    sign_c_2           <= sign_c_1;
    subtract_2         <= subtract_1;
    special_nan_2      <= special_nan_1;
    special_infinite_2 <= special_infinite_1;
    special_sign_2     <= special_sign_1;
  end

  // ===========================================================================
  // Stage 3: addend plus or minus product
  // ===========================================================================

  logic [78:0] product_window;

  assign product_window = {28'd0, product_2, 3'd0} ^ {79{subtract_2}};

  logic [78:0] sum_3;
  logic [9:0]  exponent_base_3;
  logic        sign_c_3;
  logic        subtract_3;
  logic        special_nan_3;
  logic        special_infinite_3;
  logic        special_sign_3;

  always_ff @(posedge clk) begin
    sum_3              <= {2'd0, addend_2} + product_window + 79'(subtract_2);
    exponent_base_3    <= exponent_base_2;
    sign_c_3           <= sign_c_2;
    subtract_3         <= subtract_2;
    special_nan_3      <= special_nan_2;
    special_infinite_3 <= special_infinite_2;
    special_sign_3     <= special_sign_2;
  end

  // ===========================================================================
  // Stage 4: magnitude, sign, leading zeros
  // ===========================================================================

  logic        negative;
  logic [77:0] magnitude;
  logic        sum_zero;
  logic [6:0]  leading_zeros;
  logic        sign_sum;

  assign negative  = sum_3[78];
  assign magnitude = negative ? 78'(-sum_3) : sum_3[77:0];
  assign sum_zero  = sum_3 == 79'd0;

  cgt_fp_lzc #(
    .WIDTH       (78),
    .COUNT_WIDTH (7)
  ) u_lzc (
    .value (magnitude),
    .count (leading_zeros)
  );

  // An exact zero is +0 unless both terms carry the same sign
  always_comb begin
    if (special_infinite_3) begin
      sign_sum = special_sign_3;
    end else if (sum_zero) begin
      sign_sum = sign_c_3 & !subtract_3;
    end else begin
      sign_sum = sign_c_3 ^ negative;
    end
  end

  logic [77:0] magnitude_4;
  logic [6:0]  leading_zeros_4;
  logic [9:0]  exponent_base_4;
  logic        sign_4;
  logic        zero_4;
  logic        special_nan_4;
  logic        special_infinite_4;

  always_ff @(posedge clk) begin
    magnitude_4        <= magnitude;
    leading_zeros_4    <= leading_zeros;
    exponent_base_4    <= exponent_base_3;
    sign_4             <= sign_sum;
    zero_4             <= sum_zero;
    special_nan_4      <= special_nan_3;
    special_infinite_4 <= special_infinite_3;
  end

  // ===========================================================================
  // Stage 5: normalize
  // ===========================================================================

  // The leading one leaves at the top and is implied from here on
  logic [76:0] normalized;

  assign normalized = 77'(magnitude_4 << leading_zeros_4);

  logic [22:0] fraction_5;
  logic        round_5;
  logic        sticky_5;
  logic [9:0]  exponent_5;
  logic        sign_5;
  logic        zero_5;
  logic        special_nan_5;
  logic        special_infinite_5;

  always_ff @(posedge clk) begin
    fraction_5         <= normalized[76:54];
    round_5            <= normalized[53];
    sticky_5           <= |normalized[52:0];
    exponent_5         <= exponent_base_4 - 10'(leading_zeros_4);
    sign_5             <= sign_4;
    zero_5             <= zero_4;
    special_nan_5      <= special_nan_4;
    special_infinite_5 <= special_infinite_4;
  end

  // ===========================================================================
  // Stage 6: round and pack
  // ===========================================================================

  logic [31:0] result;
  logic        nonfinite;

  cgt_fp_round u_round (
    .sign        (sign_5),
    .exponent    (exponent_5),
    .fraction    (fraction_5),
    .round_bit   (round_5),
    .sticky_bit  (sticky_5),
    .zero        (zero_5),
    .nan         (special_nan_5),
    .infinite    (special_infinite_5),
    .result      (result),
    .nonfinite   (nonfinite)
  );

  always_ff @(posedge clk) begin
    out_result    <= result;
    out_nonfinite <= nonfinite;
  end

endmodule
