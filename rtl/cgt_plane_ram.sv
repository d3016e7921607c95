// -----------------------------------------------------------------------------
// cgt_plane_ram.sv
// One vector plane SRAM with registered read data
// -----------------------------------------------------------------------------

module cgt_plane_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        enable;
  logic        read_pending;
  logic [63:0] macro_data;

  // The request lines come from flops, and reset only masks the enable
  assign enable = access & rst_n;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // Read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= enable & !write;
    end
  end

  // The register holds its word until the next read, and the sweep relies on it
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
