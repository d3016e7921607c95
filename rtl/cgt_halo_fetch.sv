// -----------------------------------------------------------------------------
// cgt_halo_fetch.sv
// Halo point prefetch for the next stencil word
// -----------------------------------------------------------------------------

module cgt_halo_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0]  word,
  input  logic        hold_takes,
  input  logic        advance,
  input  logic [3:0]  read_avail,
  output logic        read_take,
  output logic [1:0]  read_ring,
  input  logic [31:0] read_data,
  output logic        ready,
  output logic [31:0] side_point,
  output logic [31:0] even_point,
  output logic [31:0] odd_point
);

  localparam logic [1:0] RING_WEST  = 2'd0;
  localparam logic [1:0] RING_EAST  = 2'd1;
  localparam logic [1:0] RING_SPINE = 2'd2;
  localparam logic [1:0] RING_FAR   = 2'd3;

  localparam int NEED_SIDE = 0;
  localparam int NEED_EVEN = 1;
  localparam int NEED_ODD  = 2;

  logic [2:0]  need;
  logic [1:0]  side_ring;
  logic [1:0]  row_ring;
  logic [1:0]  take_ring;
  logic [1:0]  take_target;
  logic        take;
  logic [1:0]  return_valid;
  logic [1:0]  return_target [2];
  logic [31:0] fetched [3];

  // ===========================================================================
  // Takes
  // ===========================================================================

  always_comb begin
    take_target = 2'(NEED_ODD);
    if (need[NEED_SIDE]) begin
      take_target = 2'(NEED_SIDE);
    end else if (need[NEED_EVEN]) begin
      take_target = 2'(NEED_EVEN);
    end
  end

  assign take_ring = take_target == 2'(NEED_SIDE) ? side_ring : row_ring;
  assign take      = |need & !hold_takes & read_avail[take_ring];
  assign read_take = take;
  assign read_ring = take_ring;
  assign ready     = need == 3'b000;

  // A word at a tile edge column needs its west or east point, and a word of
  // row 0 or row 31 needs the spine or far points of both its columns.
  // A hold drops the points still needed, because a stop counts them as owed
  // and a leftover need would take the first point of the next sweep.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need      <= 3'b000;
      side_ring <= RING_WEST;
      row_ring  <= RING_SPINE;
    end else if (start) begin
      need[NEED_SIDE] <= word[2:0] == 3'd0 || word[2:0] == 3'd7;
      need[NEED_EVEN] <= word[7:3] == 5'd0 || word[7:3] == 5'd31;
      need[NEED_ODD]  <= word[7:3] == 5'd0 || word[7:3] == 5'd31;
      side_ring       <= word[2:0] == 3'd0 ? RING_WEST : RING_EAST;
      row_ring        <= word[7:3] == 5'd0 ? RING_SPINE : RING_FAR;
    end else if (hold_takes) begin
      need <= 3'b000;
    end else if (take) begin
      need[take_target] <= 1'b0;
    end
  end

  // ===========================================================================
  // Returns, two cycles after the take
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 2'b00;
    end else begin
      return_valid <= {return_valid[0], take};
    end
  end

  always_ff @(posedge clk) begin
    return_target[0] <= take_target;
    return_target[1] <= return_target[0];
  end

  always_ff @(posedge clk) begin
    for (int target = 0; target < 3; target++) begin
      if (return_valid[1] && return_target[1] == 2'(target)) begin
        fetched[target] <= read_data;
      end
    end
  end

  // Current points of the word in the stencil
  always_ff @(posedge clk) begin
    if (advance) begin
      side_point <= fetched[NEED_SIDE];
      even_point <= fetched[NEED_EVEN];
      odd_point  <= fetched[NEED_ODD];
    end
  end

endmodule
