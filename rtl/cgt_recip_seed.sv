// -----------------------------------------------------------------------------
// cgt_recip_seed.sv
// Reciprocal seed from a 128-entry table
// -----------------------------------------------------------------------------

module cgt_recip_seed (
  input  logic [31:0] value,
  output logic [31:0] seed
);

  localparam logic [30:0] QUIET_NAN = 31'h7fc0_0000;

  // ===========================================================================
  // Seed table
  // ===========================================================================

  // Entry k is 256 (2 / (1 + (k + 0.5) / 128) - 1) = 256 (255 - 2k) / (257 + 2k)
  // rounded to nearest. The divisor is odd, so no entry is a tie.
  function automatic logic [1023:0] build_table();
    logic [1023:0] entries;
    int            numerator;
    int            divisor;
    for (int k = 0; k < 128; k++) begin
      numerator           = 512 * (255 - 2 * k) + 257 + 2 * k;
      divisor             = 2 * (257 + 2 * k);
      entries[8 * k +: 8] = 8'(numerator / divisor);
    end
    return entries;
  endfunction

  localparam logic [1023:0] SEED_TABLE = build_table();

  // ===========================================================================
  // Seed
  // ===========================================================================

  logic       sign;
  logic [7:0] exponent;
  logic [6:0] index;
  logic [7:0] entry;
  logic       nan;

  assign sign     = value[31];
  assign exponent = value[30:23];
  assign index    = value[22:16];
  assign entry    = SEED_TABLE[8 * index +: 8];
  assign nan      = (exponent == 8'hff) & (value[22:0] != 23'd0);

  // Biased exponents 253 and up would give no normal seed, so the seed is a
  // zero. An infinity falls in the same range.
  always_comb begin
    if (exponent == 8'h00) begin
      seed = {sign, 8'hff, 23'd0};
    end else if (nan) begin
      seed = {sign, QUIET_NAN};
    end else if (exponent >= 8'd253) begin
      seed = {sign, 31'd0};
    end else begin
      seed = {sign, 8'd253 - exponent, entry, 15'd0};
    end
  end

endmodule
