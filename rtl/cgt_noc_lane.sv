// -----------------------------------------------------------------------------
// cgt_noc_lane.sv
// One column's NoC lane registers and unload queue
// -----------------------------------------------------------------------------

module cgt_noc_lane #(
  parameter int DEPTH         = 4,
  parameter int POINTER_WIDTH = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // load data of this lane
  input  logic                     load_running,
  input  logic [63:0]              load_data,

  // access issued to the column, row 0 south and row 1 north
  input  logic [1:0]               issue_valid,
  input  logic                     issue_we,
  input  logic [2:0]               issue_sel,
  input  logic [7:0]               issue_addr,

  // plane ports of the two tiles
  output logic [1:0]               plane_valid,
  output logic                     plane_we,
  output logic [2:0]               plane_sel,
  output logic [7:0]               plane_addr,
  output logic [63:0]              plane_wdata,
  input  logic [1:0]               plane_rvalid,
  input  logic [63:0]              plane_rdata_south,
  input  logic [63:0]              plane_rdata_north,

  // unload queue
  input  logic                     row,
  input  logic [POINTER_WIDTH-1:0] write_pointer,
  input  logic [POINTER_WIDTH-1:0] read_pointer,
  input  logic                     pop,
  output logic [63:0]              out_data
);

  // ===========================================================================
  // Lane registers toward the tiles
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_valid <= 2'b00;
    end else begin
      plane_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    plane_we   <= issue_we;
    plane_sel  <= issue_sel;
    plane_addr <= issue_addr;
  end

  // Write data is captured on every cycle of a load, valid or not
  logic load_clk;

  cgt_clock_gate u_gate_load (
    .clk         (clk),
    .enable      (load_running),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    plane_wdata <= load_data;
  end

  // ===========================================================================
  // Unload queue
  // ===========================================================================

  logic        read_valid;
  logic [63:0] read_data;
  logic [63:0] entry [DEPTH];

  assign read_valid = row ? plane_rvalid[1] : plane_rvalid[0];
  assign read_data  = row ? plane_rdata_north : plane_rdata_south;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry_data;

    cgt_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (read_valid && (write_pointer == POINTER_WIDTH'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= read_data;
    end

    assign entry[i] = entry_data;
  end

  // Output register
  logic out_clk;

  cgt_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= entry[read_pointer];
  end

endmodule
