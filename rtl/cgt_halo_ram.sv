// -----------------------------------------------------------------------------
// cgt_halo_ram.sv
// Halo SRAM wrapper holding the four point rings
// -----------------------------------------------------------------------------

module cgt_halo_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [1:0]  write_ring,
  input  logic [5:0]  write_slot,
  input  logic [31:0] write_point,
  input  logic        read_enable,
  input  logic [1:0]  read_ring,
  input  logic [5:0]  read_slot,
  output logic [31:0] read_point
);

  // Ring regions, in words
  localparam logic [5:0] WEST_BASE  = 6'd0;
  localparam logic [5:0] EAST_BASE  = 6'd20;
  localparam logic [5:0] SPINE_BASE = 6'd40;
  localparam logic [5:0] FAR_BASE   = 6'd52;

  // ===========================================================================
  // Word addresses
  // ===========================================================================

  logic [5:0] write_base;
  logic [5:0] read_base;
  logic [5:0] write_word;
  logic [5:0] read_word;

  always_comb begin
    case (write_ring)
      2'd0:    write_base = WEST_BASE;
      2'd1:    write_base = EAST_BASE;
      2'd2:    write_base = SPINE_BASE;
      default: write_base = FAR_BASE;
    endcase
  end

  always_comb begin
    case (read_ring)
      2'd0:    read_base = WEST_BASE;
      2'd1:    read_base = EAST_BASE;
      2'd2:    read_base = SPINE_BASE;
      default: read_base = FAR_BASE;
    endcase
  end

  assign write_word = write_base + {1'b0, write_slot[5:1]};
  assign read_word  = read_base + {1'b0, read_slot[5:1]};

  // ===========================================================================
  // Macro
  // ===========================================================================

  logic [63:0] write_mask;
  logic [63:0] read_word_data;

  // Even slots in the low half, odd slots in the high half
  assign write_mask = write_slot[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  fakeregfile_64x64 u_regfile (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_word),
    .rdata_out (read_word_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_word),
    .wdata_in  ({write_point, write_point}),
    .wmask_in  (write_mask)
  );

  // ===========================================================================
  // Read data
  // ===========================================================================

  // The macro's output is already a register, so the point is only selected
  logic read_high;

  always_ff @(posedge clk) begin
    read_high <= read_slot[0];
  end

  assign read_point = read_high ? read_word_data[63:32] : read_word_data[31:0];

endmodule
