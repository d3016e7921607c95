// -----------------------------------------------------------------------------
// cgt_line_buffer.sv
// Two rows of the stencil plane as a word chain
// -----------------------------------------------------------------------------

module cgt_line_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        shift,
  input  logic [63:0] incoming,
  output logic [31:0] east_point,
  output logic [63:0] center_word,
  output logic [31:0] west_point,
  output logic [63:0] above_word
);

  localparam int LENGTH = 16;

  logic        gated_clk;
  logic [63:0] chain [1:LENGTH];

  // Only a shift clocks the chain
  cgt_clock_gate u_gate (
    .clk         (clk),
    .enable      (shift & rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Position i holds the word i words behind the incoming one, so with the
  // center word at 8 the row above sits at 16
  always_ff @(posedge gated_clk) begin
    chain[1] <= incoming;
    for (int i = 2; i <= LENGTH; i++) begin
      chain[i] <= chain[i-1];
    end
  end

  // Beside the center word only the adjacent points are neighbours
  assign east_point  = chain[7][31:0];
  assign center_word = chain[8];
  assign west_point  = chain[9][63:32];
  assign above_word  = chain[16];

endmodule
