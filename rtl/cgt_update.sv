// -----------------------------------------------------------------------------
// cgt_update.sv
// FMA operand select and result registers
// -----------------------------------------------------------------------------

module cgt_update
  import cgt_tile_pkg::*;
#(
  parameter int FMA_PIPES = 3
) (
  input  logic                                     clk,
  // Operand select and result registers hold no state that needs a reset
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                     rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]                               kind,
  input  logic [31:0]                              alpha,
  input  logic [31:0]                              beta,
  input  logic [FMA_PIPES-1:0]                     issue_valid,
  input  logic [FMA_PIPES-1:0][2:0]                issue_op,
  input  logic [FMA_PIPES-1:0]                     issue_point,
  input  logic [63:0]                              head_q,
  input  logic [63:0]                              head_c,
  input  logic                                     hold_load,
  input  logic                                     halo_push,
  input  logic [63:0]                              old_x,
  input  logic [63:0]                              old_r,
  input  logic [63:0]                              old_p,
  input  logic [63:0]                              old_s,
  input  logic [63:0]                              old_z,
  input  logic [1:0][31:0]                         g_lane,
  input  logic [1:0][31:0]                         d_lane,
  output logic [FMA_PIPES-1:0]                     fma_in_valid,
  output logic [FMA_PIPES-1:0][31:0]               fma_in_a,
  output logic [FMA_PIPES-1:0][31:0]               fma_in_b,
  output logic [FMA_PIPES-1:0][31:0]               fma_in_c,
  output logic [FMA_PIPES-1:0][FMA_TAG_WIDTH-1:0]  fma_in_tag,
  input  logic [FMA_PIPES-1:0]                     fma_out_valid,
  input  logic [FMA_PIPES-1:0][31:0]               fma_out_result,
  input  logic [FMA_PIPES-1:0][FMA_TAG_WIDTH-1:0]  fma_out_tag,
  output logic [PLANES-1:0][63:0]                  result_word,
  output logic [PLANES-1:0]                        result_complete,
  output logic                                     send_even_valid,
  output logic                                     send_odd_valid,
  output logic [31:0]                              send_even,
  output logic [31:0]                              send_odd
);

  // ===========================================================================
  // Schedule facts
  // ===========================================================================

  // With two pipes each pipe serves one point of the word
  localparam bit PIPE_IS_POINT = FMA_PIPES == 2;

  // Operands taken from a pipe output rather than a result register
  localparam bit FORWARD_R_S = update_forwarded(FMA_PIPES, OP_R, OP_S);
  localparam bit FORWARD_W_Z = update_forwarded(FMA_PIPES, OP_W, OP_Z);
  localparam bit FORWARD_X_P = update_forwarded(FMA_PIPES, OP_X, OP_P);
  localparam bit FORWARD_G_R = update_forwarded(FMA_PIPES, OP_G, OP_R);
  localparam bit FORWARD_D_W = update_forwarded(FMA_PIPES, OP_D, OP_W);
  localparam bit FORWARD_D_R = update_forwarded(FMA_PIPES, OP_D, OP_R);

  // Below 8 cycles a word, a lane adds the result of the word before from
  // the pipe output, or from the lane register after a bubble
  localparam bit LANE_BYPASS = word_period(FMA_PIPES) < 8;

  // Operations in a word's second period read the stage copy of q and c
  localparam bit R_LATE = update_stage(FMA_PIPES, OP_R) > 0;
  localparam bit W_LATE = update_stage(FMA_PIPES, OP_W) > 0;

  logic [63:0] hold_q;
  logic [63:0] hold_c;

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_q <= head_q;
      hold_c <= head_c;
    end
  end

  // ===========================================================================
  // Result registers
  // ===========================================================================

  logic [PLANES-1:0][1:0][31:0] result;

  always_ff @(posedge clk) begin
    for (int pipe = 0; pipe < FMA_PIPES; pipe++) begin
      for (int op = OP_S; op <= OP_X; op++) begin
        if (fma_out_valid[pipe] && fma_out_tag[pipe][3:1] == 3'(op)) begin
          result[plane_of_op(op)][fma_out_tag[pipe][0]] <= fma_out_result[pipe];
        end
      end
    end
  end

  // The odd point always lands last or together with the even one
  always_comb begin
    result_complete = '0;
    for (int pipe = 0; pipe < FMA_PIPES; pipe++) begin
      for (int op = OP_S; op <= OP_X; op++) begin
        if (fma_out_valid[pipe] && fma_out_tag[pipe] == {3'(op), 1'b1}) begin
          result_complete[plane_of_op(op)] = 1'b1;
        end
      end
    end
  end

  for (genvar plane = 0; plane < PLANES; plane++) begin : g_result_word
    assign result_word[plane] = {result[plane][1], result[plane][0]};
  end

  // ===========================================================================
  // Operand select, one pipe at a time
  // ===========================================================================

  logic [31:0] minus_alpha;

  assign minus_alpha = {~alpha[31], alpha[30:0]};

  for (genvar pipe = 0; pipe < FMA_PIPES; pipe++) begin : g_pipe

    logic        point;
    logic [31:0] q;
    logic [31:0] c;
    logic [31:0] q_late;
    logic [31:0] c_late;
    logic [31:0] s_new;
    logic [31:0] z_new;
    logic [31:0] p_new;
    logic [31:0] r_new_g;
    logic [31:0] r_new_d;
    logic [31:0] w_new;
    logic [31:0] g_sum;
    logic [31:0] d_sum;

    assign point = PIPE_IS_POINT ? 1'(pipe) : issue_point[pipe];

    assign q      = head_q[32*point +: 32];
    assign c      = head_c[32*point +: 32];
    assign q_late = hold_q[32*point +: 32];
    assign c_late = hold_c[32*point +: 32];

    // Results of the same word, from a pipe output or a result register
    localparam int FIRST_POINT = PIPE_IS_POINT ? pipe : 0;
    localparam int S_PIPE      = update_pipe(FMA_PIPES, OP_S, FIRST_POINT);
    localparam int Z_PIPE      = update_pipe(FMA_PIPES, OP_Z, FIRST_POINT);
    localparam int P_PIPE      = update_pipe(FMA_PIPES, OP_P, FIRST_POINT);
    localparam int R_PIPE      = update_pipe(FMA_PIPES, OP_R, FIRST_POINT);
    localparam int W_PIPE      = update_pipe(FMA_PIPES, OP_W, FIRST_POINT);
    localparam int LANE_PIPE   = update_pipe(FMA_PIPES, OP_G, FIRST_POINT);

    assign s_new   = FORWARD_R_S ? fma_out_result[S_PIPE] : result[PLANE_S][point];
    assign z_new   = FORWARD_W_Z ? fma_out_result[Z_PIPE] : result[PLANE_Z][point];
    assign p_new   = FORWARD_X_P ? fma_out_result[P_PIPE] : result[PLANE_P][point];
    assign r_new_g = FORWARD_G_R ? fma_out_result[R_PIPE] : result[PLANE_R][point];
    assign r_new_d = FORWARD_D_R ? fma_out_result[R_PIPE] : result[PLANE_R][point];
    assign w_new   = FORWARD_D_W ? fma_out_result[W_PIPE] : result[PLANE_W][point];

    // Lane sums
    if (LANE_BYPASS) begin : g_lane_bypass
      assign g_sum = fma_out_valid[LANE_PIPE] && fma_out_tag[LANE_PIPE] == {3'(OP_G), point}
                   ? fma_out_result[LANE_PIPE] : g_lane[point];
      assign d_sum = fma_out_valid[LANE_PIPE] && fma_out_tag[LANE_PIPE] == {3'(OP_D), point}
                   ? fma_out_result[LANE_PIPE] : d_lane[point];
    end else begin : g_lane_register
      assign g_sum = g_lane[point];
      assign d_sum = d_lane[point];
    end

    // Unused operands stay zero, so INIT clears p, s and z with fma(0, 0, 0)
    always_comb begin
      fma_in_a[pipe] = '0;
      fma_in_b[pipe] = '0;
      fma_in_c[pipe] = '0;
      unique case (issue_op[pipe])
        3'(OP_S): begin
          if (kind == KIND_ITERATE) begin
            fma_in_a[pipe] = beta;
            fma_in_b[pipe] = old_s[32*point +: 32];
            fma_in_c[pipe] = c;
          end
        end
        3'(OP_Z): begin
          if (kind == KIND_ITERATE) begin
            fma_in_a[pipe] = beta;
            fma_in_b[pipe] = old_z[32*point +: 32];
            fma_in_c[pipe] = q;
          end
        end
        3'(OP_P): begin
          if (kind == KIND_ITERATE) begin
            fma_in_a[pipe] = beta;
            fma_in_b[pipe] = old_p[32*point +: 32];
            fma_in_c[pipe] = old_r[32*point +: 32];
          end
        end
        3'(OP_R): begin
          // INIT copies r through the pipe for the sums, RESIDUAL forms r - q
          if (kind == KIND_ITERATE) begin
            fma_in_a[pipe] = minus_alpha;
            fma_in_b[pipe] = s_new;
            fma_in_c[pipe] = old_r[32*point +: 32];
          end else if (kind == KIND_INIT) begin
            fma_in_a[pipe] = FP_ONE;
            fma_in_b[pipe] = R_LATE ? c_late : c;
            fma_in_c[pipe] = FP_MINUS_ZERO;
          end else begin
            fma_in_a[pipe] = FP_MINUS_ONE;
            fma_in_b[pipe] = R_LATE ? q_late : q;
            fma_in_c[pipe] = old_r[32*point +: 32];
          end
        end
        3'(OP_W): begin
          // INIT writes w = q exactly, as 1 * q + (-0)
          if (kind == KIND_ITERATE) begin
            fma_in_a[pipe] = minus_alpha;
            fma_in_b[pipe] = z_new;
            fma_in_c[pipe] = W_LATE ? c_late : c;
          end else begin
            fma_in_a[pipe] = FP_ONE;
            fma_in_b[pipe] = W_LATE ? q_late : q;
            fma_in_c[pipe] = FP_MINUS_ZERO;
          end
        end
        3'(OP_X): begin
          fma_in_a[pipe] = alpha;
          fma_in_b[pipe] = p_new;
          fma_in_c[pipe] = old_x[32*point +: 32];
        end
        3'(OP_G): begin
          fma_in_a[pipe] = r_new_g;
          fma_in_b[pipe] = r_new_g;
          fma_in_c[pipe] = g_sum;
        end
        3'(OP_D): begin
          fma_in_a[pipe] = w_new;
          fma_in_b[pipe] = r_new_d;
          fma_in_c[pipe] = d_sum;
        end
        default: begin
        end
      endcase
    end

    assign fma_in_valid[pipe] = issue_valid[pipe];
    assign fma_in_tag[pipe]   = {issue_op[pipe], point};

  end

  // ===========================================================================
  // Points to send
  // ===========================================================================

  // New w in INIT and ITERATE, new r in RESIDUAL, the old plane in HALO
  localparam int SEND_PIPE_EVEN = update_pipe(FMA_PIPES, OP_W, 0);
  localparam int SEND_PIPE_ODD  = update_pipe(FMA_PIPES, OP_W, 1);

  logic [2:0] send_op;

  assign send_op = kind == KIND_RESIDUAL ? 3'(OP_R) : 3'(OP_W);

  assign send_even_valid = halo_push
                        || (kind != KIND_HALO && fma_out_valid[SEND_PIPE_EVEN]
                            && fma_out_tag[SEND_PIPE_EVEN] == {send_op, 1'b0});
  assign send_odd_valid  = halo_push
                        || (kind != KIND_HALO && fma_out_valid[SEND_PIPE_ODD]
                            && fma_out_tag[SEND_PIPE_ODD] == {send_op, 1'b1});
  assign send_even = kind == KIND_HALO ? head_c[31:0] : fma_out_result[SEND_PIPE_EVEN];
  assign send_odd  = kind == KIND_HALO ? head_c[63:32] : fma_out_result[SEND_PIPE_ODD];

endmodule
