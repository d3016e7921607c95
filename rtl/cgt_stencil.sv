// -----------------------------------------------------------------------------
// cgt_stencil.sv
// Stencil adders and the queue of finished words
// -----------------------------------------------------------------------------

module cgt_stencil
  import cgt_tile_pkg::*;
#(
  parameter int FMA_PIPES = 2
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [stencil_adders(FMA_PIPES)-1:0]      issue_valid,
  input  logic [stencil_adders(FMA_PIPES)-1:0][2:0] issue_op,
  input  logic [stencil_adders(FMA_PIPES)-1:0]      issue_point,
  input  logic [stencil_adders(FMA_PIPES)-1:0][2:0] issue_slot,
  input  logic                                row_first,
  input  logic                                row_last,
  input  logic                                column_first,
  input  logic                                column_last,
  input  logic [63:0]                         below_word,
  input  logic [31:0]                         east_point,
  input  logic [63:0]                         center_word,
  input  logic [31:0]                         west_point,
  input  logic [63:0]                         above_word,
  input  logic [31:0]                         halo_side,
  input  logic [31:0]                         halo_even,
  input  logic [31:0]                         halo_odd,
  input  logic                                capture,
  input  logic [SLOT_WIDTH-1:0]               capture_slot,
  input  logic                                capture_done,
  input  logic [SLOT_WIDTH-1:0]               head_slot,
  output logic [QUEUE_DEPTH-1:0]              slot_complete,
  output logic [63:0]                         head_q,
  output logic [63:0]                         head_c,
  output logic                                head_nonfinite,
  input  logic [1:0][31:0]                    g_lane,
  input  logic [1:0][31:0]                    d_lane,
  output logic                                merge_valid,
  output logic [2:0]                          merge_op,
  output logic [31:0]                         merge_result,
  output logic                                merge_nonfinite
);

  localparam int ADDERS = stencil_adders(FMA_PIPES);

  logic [31:0] slot_c [QUEUE_DEPTH][2];
  logic [31:0] slot_q [QUEUE_DEPTH][2];
  logic [1:0]  slot_done [QUEUE_DEPTH];
  logic        slot_nonfinite [QUEUE_DEPTH];

  logic [ADDERS-1:0]                    add_valid;
  logic [ADDERS-1:0][31:0]              add_a;
  logic [ADDERS-1:0][31:0]              add_b;
  logic [ADDERS-1:0][ADD_TAG_WIDTH-1:0] add_tag;
  logic [ADDERS-1:0]                    out_valid;
  logic [ADDERS-1:0][31:0]              out_result;
  logic [ADDERS-1:0]                    out_nonfinite;
  logic [ADDERS-1:0][ADD_TAG_WIDTH-1:0] out_tag;
  logic [ADDERS-1:0][31:0]              t1_hold;

  for (genvar adder = 0; adder < ADDERS; adder++) begin : g_adder

    // =========================================================================
    // Operand select
    // =========================================================================

    logic [31:0] above;
    logic [31:0] below;
    logic [31:0] west;
    logic [31:0] east;
    logic [31:0] center;
    logic        point;

    assign point = issue_point[adder];

    // Neighbours beyond the tile edge come from the halo registers
    assign above  = row_first ? (point ? halo_odd : halo_even) : above_word[32*point +: 32];
    assign below  = row_last ? (point ? halo_odd : halo_even) : below_word[32*point +: 32];
    always_comb begin
      center = '0;
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (issue_slot[adder] == SLOT_WIDTH'(slot)) begin
          center = slot_c[slot][point];
        end
      end
    end

    always_comb begin
      if (point) begin
        west = center_word[31:0];
        east = column_last ? halo_side : east_point;
      end else begin
        west = column_first ? halo_side : west_point;
        east = center_word[63:32];
      end
    end

    always_comb begin
      add_a[adder] = '0;
      add_b[adder] = '0;
      unique case (issue_op[adder])
        3'(ADD_T1): begin
          add_a[adder] = above;
          add_b[adder] = below;
        end
        3'(ADD_T2): begin
          add_a[adder] = west;
          add_b[adder] = east;
        end
        3'(ADD_T3): begin
          add_a[adder] = t1_hold[adder];
          add_b[adder] = out_result[adder];
        end
        3'(ADD_Q): begin
          add_a[adder] = times_four(center);
          add_b[adder] = {~out_result[adder][31], out_result[adder][30:0]};
        end
        3'(ADD_MERGE_G): begin
          add_a[adder] = g_lane[0];
          add_b[adder] = g_lane[1];
        end
        3'(ADD_MERGE_D): begin
          add_a[adder] = d_lane[0];
          add_b[adder] = d_lane[1];
        end
        default: begin
        end
      endcase
    end

    assign add_valid[adder] = issue_valid[adder];
    assign add_tag[adder]   = {issue_op[adder], point, issue_slot[adder]};

    cgt_fp_add #(
      .TAG_WIDTH (ADD_TAG_WIDTH)
    ) u_add (
      .clk           (clk),
      .rst_n         (rst_n),
      .in_valid      (add_valid[adder]),
      .in_a          (add_a[adder]),
      .in_b          (add_b[adder]),
      .in_tag        (add_tag[adder]),
      .out_valid     (out_valid[adder]),
      .out_result    (out_result[adder]),
      .out_nonfinite (out_nonfinite[adder]),
      .out_tag       (out_tag[adder])
    );

    // t1 waits one cycle for t2
    always_ff @(posedge clk) begin
      if (out_valid[adder] && out_tag[adder][6:4] == 3'(ADD_T1)) begin
        t1_hold[adder] <= out_result[adder];
      end
    end

  end

  // ===========================================================================
  // Queue of words for the update
  // ===========================================================================

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (capture && capture_slot == SLOT_WIDTH'(slot)) begin
        slot_c[slot][0] <= center_word[31:0];
        slot_c[slot][1] <= center_word[63:32];
      end
      for (int adder = 0; adder < ADDERS; adder++) begin
        if (out_valid[adder] && out_tag[adder][6:4] == 3'(ADD_Q)
            && out_tag[adder][2:0] == SLOT_WIDTH'(slot)) begin
          slot_q[slot][out_tag[adder][3]] <= out_result[adder];
        end
      end
    end
  end

  // A HALO word needs no q, so it is complete once its center is in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        slot_done[slot]      <= 2'b00;
        slot_nonfinite[slot] <= 1'b0;
      end
    end else begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (capture && capture_slot == SLOT_WIDTH'(slot)) begin
          slot_done[slot]      <= {2{capture_done}};
          slot_nonfinite[slot] <= 1'b0;
        end
        for (int adder = 0; adder < ADDERS; adder++) begin
          if (out_valid[adder] && out_tag[adder][2:0] == SLOT_WIDTH'(slot)
              && out_tag[adder][6:4] <= 3'(ADD_Q)) begin
            if (out_tag[adder][6:4] == 3'(ADD_Q)) begin
              slot_done[slot][out_tag[adder][3]] <= 1'b1;
            end
            if (out_nonfinite[adder]) begin
              slot_nonfinite[slot] <= 1'b1;
            end
          end
        end
      end
    end
  end

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_complete
    assign slot_complete[slot] = &slot_done[slot];
  end

  always_comb begin
    head_q         = '0;
    head_c         = '0;
    head_nonfinite = 1'b0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (head_slot == SLOT_WIDTH'(slot)) begin
        head_q         = {slot_q[slot][1], slot_q[slot][0]};
        head_c         = {slot_c[slot][1], slot_c[slot][0]};
        head_nonfinite = slot_nonfinite[slot];
      end
    end
  end

  // ===========================================================================
  // Lane merge results, on the first adder
  // ===========================================================================

  assign merge_valid     = out_valid[0] && out_tag[0][6:4] >= 3'(ADD_MERGE_G);
  assign merge_op        = out_tag[0][6:4];
  assign merge_result    = out_result[0];
  assign merge_nonfinite = merge_valid && out_nonfinite[0];

endmodule
