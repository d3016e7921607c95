// -----------------------------------------------------------------------------
// cgt_fp_round.sv
// Binary32 rounding, range check and packing
// -----------------------------------------------------------------------------

module cgt_fp_round (
  input  logic        sign,
  input  logic [9:0]  exponent,
  input  logic [22:0] fraction,
  input  logic        round_bit,
  input  logic        sticky_bit,
  input  logic        zero,
  input  logic        nan,
  input  logic        infinite,
  output logic [31:0] result,
  output logic        nonfinite
);

  localparam logic [31:0] QUIET_NAN = 32'h7fc0_0000;

  logic        increment;
  logic [23:0] rounded;
  logic [9:0]  exponent_rounded;
  logic        overflow;
  logic        underflow;

  // Round to nearest even
  // The leading one is implied, so a carry out of the fraction is the carry
  // out of the significand.
  assign increment        = round_bit & (sticky_bit | fraction[0]);
  assign rounded          = {1'b0, fraction} + 24'(increment);
  assign exponent_rounded = exponent + 10'(rounded[23]);

  // Range of the rounded value
  // The exponent is biased and two's complement, so bit 9 marks a value
  // far below the normal range.
  assign overflow  = ~exponent_rounded[9] & (exponent_rounded[8:0] >= 9'd255);
  assign underflow = exponent_rounded[9] | (exponent_rounded == 10'd0);

  // Result select
  always_comb begin
    if (nan) begin
      result = QUIET_NAN;
    end else if (infinite || (overflow && !zero)) begin
      result = {sign, 8'hff, 23'd0};
    end else if (zero || underflow) begin
      result = {sign, 31'd0};
    end else begin
      result = {sign, exponent_rounded[7:0], rounded[22:0]};
    end
  end

  assign nonfinite = nan | infinite | (overflow & ~zero);

endmodule
