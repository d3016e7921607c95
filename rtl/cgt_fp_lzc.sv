// -----------------------------------------------------------------------------
// cgt_fp_lzc.sv
// Leading-zero count of a significand
// -----------------------------------------------------------------------------

module cgt_fp_lzc #(
  parameter int WIDTH       = 32,
  parameter int COUNT_WIDTH = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]       value,
  output logic [COUNT_WIDTH-1:0] count
);

  // An all-zero value counts WIDTH
  always_comb begin
    count = COUNT_WIDTH'(WIDTH);
    for (int i = 0; i < WIDTH; i++) begin
      if (value[i]) begin
        count = COUNT_WIDTH'(WIDTH - 1 - i);
      end
    end
  end

endmodule
