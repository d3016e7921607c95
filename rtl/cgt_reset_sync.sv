// -----------------------------------------------------------------------------
// cgt_reset_sync.sv
// Reset synchroniser of one clock domain
// -----------------------------------------------------------------------------

module cgt_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic scan_mode,
  output logic port_rst_n,
  output logic rst_n
);

  logic synchronised_n;
  logic delayed_n;

  // Assertion and release both pass the two flops
  cgt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (reset_pin_n),
    .sync_out (synchronised_n)
  );

  // Logic behind the port flops leaves reset one edge later
  always_ff @(posedge clk) begin
    delayed_n <= synchronised_n;
  end

  // In scan mode the pin drives both resets, so test patterns control reset
  // directly instead of through flops that the shift overwrites.
  assign port_rst_n = scan_mode ? reset_pin_n : synchronised_n;
  assign rst_n      = scan_mode ? reset_pin_n : delayed_n;

endmodule
