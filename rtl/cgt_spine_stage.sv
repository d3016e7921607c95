// -----------------------------------------------------------------------------
// cgt_spine_stage.sv
// Plain pipeline register of the spine
// -----------------------------------------------------------------------------

module cgt_spine_stage #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] stage_in,
  output logic [WIDTH-1:0] stage_out
);

  always_ff @(posedge clk) begin
    stage_out <= stage_in;
  end

endmodule
