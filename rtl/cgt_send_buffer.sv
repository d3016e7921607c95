// -----------------------------------------------------------------------------
// cgt_send_buffer.sv
// Boundary points waiting for the halo ports
// -----------------------------------------------------------------------------

module cgt_send_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic [7:0]   next_word,
  output logic         space,
  input  logic         reserve,
  input  logic         push_even,
  input  logic         push_odd,
  input  logic [31:0]  even_data,
  input  logic [31:0]  odd_data,
  output logic [3:0]   send_valid,
  output logic [127:0] send_data,
  input  logic [3:0]   send_ready,
  output logic         empty
);

  import cgt_tile_pkg::SEND_DEPTH;

  localparam int SIDE_WEST  = 0;
  localparam int SIDE_EAST  = 1;
  localparam int SIDE_SPINE = 2;
  localparam int SIDE_FAR   = 3;

  // ===========================================================================
  // Reservations
  // ===========================================================================

  // A word is popped into the update only when its sends are sure of a place,
  // so the FMA pipes never wait on a port

  logic       need_west;
  logic       need_east;
  logic       need_row;
  logic       reserved_west;
  logic       reserved_east;
  logic [3:0] reserved_row;
  logic       leave_west;
  logic       leave_east;
  logic       leave_row;

  assign need_west = next_word[2:0] == 3'd0;
  assign need_east = next_word[2:0] == 3'd7;
  assign need_row  = next_word[7:3] == 5'd0 || next_word[7:3] == 5'd31;

  assign space = !(need_west && reserved_west)
               && !(need_east && reserved_east)
               && !(need_row && reserved_row > 4'(SEND_DEPTH - 2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_west <= 1'b0;
      reserved_east <= 1'b0;
      reserved_row  <= 4'd0;
    end else begin
      if (reserve && need_west) begin
        reserved_west <= 1'b1;
      end else if (leave_west) begin
        reserved_west <= 1'b0;
      end
      if (reserve && need_east) begin
        reserved_east <= 1'b1;
      end else if (leave_east) begin
        reserved_east <= 1'b0;
      end
      reserved_row <= reserved_row + (reserve && need_row ? 4'd2 : 4'd0) - {3'd0, leave_row};
    end
  end

  // ===========================================================================
  // Points of the word being pushed
  // ===========================================================================

  logic [7:0] push_word;
  logic       push_west;
  logic       push_east;
  logic       push_row;
  logic       push_far;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      push_word <= 8'd0;
    end else if (push_odd) begin
      push_word <= push_word + 8'd1;
    end
  end

  assign push_west = push_even && push_word[2:0] == 3'd0;
  assign push_east = push_odd && push_word[2:0] == 3'd7;
  assign push_row  = push_word[7:3] == 5'd0 || push_word[7:3] == 5'd31;
  assign push_far  = push_word[7:3] == 5'd31;

  // ===========================================================================
  // West and east registers
  // ===========================================================================

  logic        west_valid;
  logic        east_valid;
  logic [31:0] west_point;
  logic [31:0] east_point;

  assign leave_west = west_valid && send_ready[SIDE_WEST];
  assign leave_east = east_valid && send_ready[SIDE_EAST];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      west_valid <= push_west || (west_valid && !leave_west);
      east_valid <= push_east || (east_valid && !leave_east);
    end
  end

  always_ff @(posedge clk) begin
    if (push_west) begin
      west_point <= even_data;
    end
    if (push_east) begin
      east_point <= odd_data;
    end
  end

  // ===========================================================================
  // Spine and far queue
  // ===========================================================================

  // Rows 0 and 31 never meet in a sweep, so one queue serves both in order

  logic [31:0] row_point [SEND_DEPTH];
  logic        row_far [SEND_DEPTH];
  logic [2:0]  row_write;
  logic [2:0]  row_read;
  logic [3:0]  row_count;
  logic        row_push_even;
  logic        row_push_odd;
  logic        head_far;

  assign row_push_even = push_even && push_row;
  assign row_push_odd  = push_odd && push_row;
  assign head_far      = row_far[row_read];
  assign leave_row     = row_count != 4'd0
                      && (head_far ? send_ready[SIDE_FAR] : send_ready[SIDE_SPINE]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_write <= 3'd0;
      row_read  <= 3'd0;
      row_count <= 4'd0;
    end else begin
      row_write <= row_write + {2'd0, row_push_even} + {2'd0, row_push_odd};
      row_read  <= row_read + {2'd0, leave_row};
      row_count <= row_count + {3'd0, row_push_even} + {3'd0, row_push_odd} - {3'd0, leave_row};
    end
  end

  // The even point goes first when both arrive together
  always_ff @(posedge clk) begin
    if (row_push_even) begin
      row_point[row_write] <= even_data;
      row_far[row_write]   <= push_far;
    end
    if (row_push_odd) begin
      row_point[row_write + {2'd0, row_push_even}] <= odd_data;
      row_far[row_write + {2'd0, row_push_even}]   <= push_far;
    end
  end

  // ===========================================================================
  // To the halo ports
  // ===========================================================================

  assign send_valid[SIDE_WEST]  = west_valid;
  assign send_valid[SIDE_EAST]  = east_valid;
  assign send_valid[SIDE_SPINE] = row_count != 4'd0 && !head_far;
  assign send_valid[SIDE_FAR]   = row_count != 4'd0 && head_far;

  assign send_data[32*SIDE_WEST +: 32]  = west_point;
  assign send_data[32*SIDE_EAST +: 32]  = east_point;
  assign send_data[32*SIDE_SPINE +: 32] = row_point[row_read];
  assign send_data[32*SIDE_FAR +: 32]   = row_point[row_read];

  assign empty = !west_valid && !east_valid && row_count == 4'd0;

endmodule
