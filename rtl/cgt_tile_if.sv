// -----------------------------------------------------------------------------
// cgt_tile_if.sv
// Tile port registers for planes, control, scalars and sums
// -----------------------------------------------------------------------------

module cgt_tile_if (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,
  input  logic                   scan_en,

  // Tile pins
  input  logic                   plane_valid,
  input  logic                   plane_we,
  input  logic [2:0]             plane_sel,
  input  logic [7:0]             plane_addr,
  input  logic [63:0]            plane_wdata,
  output logic                   plane_rvalid,
  output logic [63:0]            plane_rdata,
  input  logic                   ctrl_start,
  input  logic [1:0]             ctrl_kind,
  input  logic                   ctrl_halo_plane,
  input  logic                   ctrl_stop,
  input  logic [3:0]             ctrl_boundary,
  input  logic [1:0]             ctrl_link_down,
  output logic                   ctrl_busy,
  output logic                   ctrl_sweep_done,
  output logic                   ctrl_drained,
  output logic                   ctrl_nonfinite,
  output logic [15:0]            ctrl_sweep_cycles,
  input  logic                   scalar_valid,
  input  logic [31:0]            scalar_alpha,
  input  logic [31:0]            scalar_beta,
  output logic                   psum_valid,
  output logic [31:0]            psum_g,
  output logic [31:0]            psum_d,

  // Plane port toward the plane SRAMs
  output logic [5:0]             port_access,
  output logic                   port_write,
  output logic [7:0]             port_address,
  output logic [63:0]            port_write_data,
  input  logic [5:0][63:0]       plane_read_data,

  // Toward the sweep engine
  output logic                   start,
  output logic [1:0]             kind,
  output logic                   halo_plane,
  output logic                   stop,
  output logic [3:0]             boundary,
  output logic [1:0]             link_down,
  input  logic                   busy,
  input  logic                   sweep_done,
  input  logic                   drained,
  input  logic                   nonfinite,
  input  logic [15:0]            sweep_cycles,
  output logic                   scalar_load,
  output logic [31:0]            alpha,
  output logic [31:0]            beta,
  input  logic                   psum_ready,
  input  logic [31:0]            psum_g_sum,
  input  logic [31:0]            psum_d_sum
);

  // ===========================================================================
  // Plane port
  // ===========================================================================

  logic        plane_in_clk;
  logic        plane_out_clk;
  logic        plane_valid_q;
  logic        plane_we_q;
  logic [2:0]  plane_sel_q;
  logic        port_read;
  logic [1:0]  read_stage;
  logic [2:0]  read_sel [2];

  // The port input registers run only while no sweep owns the planes
  cgt_clock_gate u_gate_plane_in (
    .clk         (clk),
    .enable      (!busy),
    .test_enable (scan_en),
    .gated_clk   (plane_in_clk)
  );

  // A request is taken only in a cycle that also clocks its address and data
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      plane_valid_q <= 1'b0;
    end else begin
      plane_valid_q <= plane_valid && !busy;
    end
  end

  always_ff @(posedge plane_in_clk) begin
    plane_we_q      <= plane_we;
    plane_sel_q     <= plane_sel;
    port_address    <= plane_addr;
    port_write_data <= plane_wdata;
  end

  // Requests during a sweep or drain, and planes 6 and 7, do nothing
  for (genvar plane = 0; plane < 6; plane++) begin : g_port_access
    assign port_access[plane] = plane_valid_q && plane_sel_q == 3'(plane);
  end

  assign port_write = plane_we_q;
  assign port_read  = |port_access && !plane_we_q;

  // Read return: SRAM, read register, output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= 2'b00;
    end else begin
      read_stage <= {read_stage[0], port_read};
    end
  end

  always_ff @(posedge clk) begin
    read_sel[0] <= plane_sel_q;
    read_sel[1] <= read_sel[0];
  end

  cgt_clock_gate u_gate_plane_out (
    .clk         (clk),
    .enable      (read_stage[1]),
    .test_enable (scan_en),
    .gated_clk   (plane_out_clk)
  );

  always_ff @(posedge plane_out_clk) begin
    for (int plane = 0; plane < 6; plane++) begin
      if (read_sel[1] == 3'(plane)) begin
        plane_rdata <= plane_read_data[plane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      plane_rvalid <= 1'b0;
    end else begin
      plane_rvalid <= read_stage[1] && rst_n;
    end
  end

  // ===========================================================================
  // Control
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      start     <= 1'b0;
      stop      <= 1'b0;
      boundary  <= 4'd0;
      link_down <= 2'd0;
    end else begin
      start     <= ctrl_start;
      stop      <= ctrl_stop;
      boundary  <= ctrl_boundary;
      link_down <= ctrl_link_down;
    end
  end

  always_ff @(posedge clk) begin
    kind       <= ctrl_kind;
    halo_plane <= ctrl_halo_plane;
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ctrl_busy         <= 1'b0;
      ctrl_sweep_done   <= 1'b0;
      ctrl_drained      <= 1'b0;
      ctrl_nonfinite    <= 1'b0;
      ctrl_sweep_cycles <= 16'd0;
    end else begin
      ctrl_busy         <= busy;
      ctrl_sweep_done   <= sweep_done && rst_n;
      ctrl_drained      <= drained && rst_n;
      ctrl_nonfinite    <= nonfinite;
      ctrl_sweep_cycles <= sweep_cycles;
    end
  end

  // ===========================================================================
  // Scalar registers
  // ===========================================================================

  logic [31:0] alpha_q;
  logic [31:0] beta_q;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      scalar_load <= 1'b0;
    end else begin
      scalar_load <= scalar_valid;
    end
  end

  always_ff @(posedge clk) begin
    alpha_q <= scalar_alpha;
    beta_q  <= scalar_beta;
  end

  always_ff @(posedge clk) begin
    if (scalar_load) begin
      alpha <= alpha_q;
      beta  <= beta_q;
    end
  end

  // ===========================================================================
  // Partial sums
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      psum_valid <= 1'b0;
    end else begin
      psum_valid <= psum_ready && rst_n;
    end
  end

  always_ff @(posedge clk) begin
    if (psum_ready) begin
      psum_g <= psum_g_sum;
      psum_d <= psum_d_sum;
    end
  end

endmodule
