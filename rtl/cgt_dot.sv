// -----------------------------------------------------------------------------
// cgt_dot.sv
// Two-lane dot accumulators and the partial-sum register
// -----------------------------------------------------------------------------

module cgt_dot
  import cgt_tile_pkg::*;
#(
  parameter int FMA_PIPES = 3
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     clear,
  input  logic [FMA_PIPES-1:0]                     fma_valid,
  input  logic [FMA_PIPES-1:0][FMA_TAG_WIDTH-1:0] fma_tag,
  input  logic [FMA_PIPES-1:0][31:0]              fma_result,
  input  logic                                     merge_valid,
  input  logic [2:0]                               merge_op,
  input  logic [31:0]                              merge_result,
  output logic [1:0][31:0]                         g_lane,
  output logic [1:0][31:0]                         d_lane,
  output logic [31:0]                              psum_g,
  output logic [31:0]                              psum_d,
  output logic                                     psum_ready
);

  // ===========================================================================
  // Lanes, point n adding into lane n mod 2
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (clear) begin
      g_lane <= '0;
      d_lane <= '0;
    end else begin
      for (int pipe = 0; pipe < FMA_PIPES; pipe++) begin
        if (fma_valid[pipe] && fma_tag[pipe][3:1] == 3'(OP_G)) begin
          g_lane[fma_tag[pipe][0]] <= fma_result[pipe];
        end
        if (fma_valid[pipe] && fma_tag[pipe][3:1] == 3'(OP_D)) begin
          d_lane[fma_tag[pipe][0]] <= fma_result[pipe];
        end
      end
    end
  end

  // ===========================================================================
  // Partial-sum register
  // ===========================================================================

  logic merge_g;
  logic merge_d;

  assign merge_g = merge_valid && merge_op == 3'(ADD_MERGE_G);
  assign merge_d = merge_valid && merge_op == 3'(ADD_MERGE_D);

  always_ff @(posedge clk) begin
    if (merge_g) begin
      psum_g <= merge_result;
    end
    if (merge_d) begin
      psum_d <= merge_result;
    end
  end

  // g_part is added first, so d_part completes the register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      psum_ready <= 1'b0;
    end else begin
      psum_ready <= merge_d;
    end
  end

endmodule
