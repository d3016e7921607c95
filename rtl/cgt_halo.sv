// -----------------------------------------------------------------------------
// cgt_halo.sv
// Tile halo subsystem: four ports and the ring SRAM
// -----------------------------------------------------------------------------

module cgt_halo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic [3:0]   boundary,
  input  logic [1:0]   link_down,
  output logic [3:0]   edge_tx_valid,
  output logic [127:0] edge_tx_data,
  input  logic [3:0]   edge_tx_credit,
  input  logic [3:0]   edge_rx_valid,
  input  logic [127:0] edge_rx_data,
  output logic [3:0]   edge_rx_credit,
  input  logic [3:0]   send_valid,
  input  logic [127:0] send_data,
  output logic [3:0]   send_ready,
  output logic [3:0]   read_avail,
  input  logic         read_take,
  input  logic [1:0]   read_ring,
  output logic         read_valid,
  output logic [31:0]  read_data,
  input  logic         front_start,
  input  logic         drain,
  output logic         drained
);

  // ===========================================================================
  // Ports, in lane order west, east, spine, far
  // ===========================================================================

  logic [3:0]  side_off;
  logic [3:0]  ring_zero;
  logic [3:0]  ring_take;
  logic [5:0]  ring_head [4];
  logic [3:0]  ring_clear;
  logic [3:0]  write_request;
  logic [3:0]  write_grant;
  logic [3:0]  write_landed;
  logic [5:0]  write_slot [4];
  logic [31:0] write_point [4];
  logic [3:0]  port_drained;

  assign side_off = boundary | {2'b00, link_down};

  for (genvar side = 0; side < 4; side++) begin : g_port
    localparam int RING_POINTS  = side < 2 ? 40 : 24;
    localparam int SWEEP_POINTS = side < 2 ? 32 : 16;

    assign ring_take[side] = read_take && read_ring == 2'(side);

    cgt_halo_port #(
      .RING_POINTS  (RING_POINTS),
      .SWEEP_POINTS (SWEEP_POINTS)
    ) u_port (
      .clk            (clk),
      .rst_n          (rst_n),
      .port_rst_n     (port_rst_n),
      .side_off       (side_off[side]),
      .edge_tx_valid  (edge_tx_valid[side]),
      .edge_tx_data   (edge_tx_data[32*side +: 32]),
      .edge_tx_credit (edge_tx_credit[side]),
      .edge_rx_valid  (edge_rx_valid[side]),
      .edge_rx_data   (edge_rx_data[32*side +: 32]),
      .edge_rx_credit (edge_rx_credit[side]),
      .send_valid     (send_valid[side]),
      .send_data      (send_data[32*side +: 32]),
      .send_ready     (send_ready[side]),
      .ring_avail     (read_avail[side]),
      .ring_zero      (ring_zero[side]),
      .ring_head      (ring_head[side]),
      .ring_take      (ring_take[side]),
      .ring_clear     (ring_clear[side]),
      .write_request  (write_request[side]),
      .write_slot     (write_slot[side]),
      .write_point    (write_point[side]),
      .write_grant    (write_grant[side]),
      .write_landed   (write_landed[side]),
      .front_start    (front_start),
      .drain          (drain),
      .drained        (port_drained[side])
    );
  end

  assign drained = &port_drained;

  // ===========================================================================
  // Read pipeline
  // ===========================================================================

  logic       take_1;
  logic       zero_1;
  logic       zero_2;
  logic [1:0] read_ring_1;
  logic [5:0] read_slot_1;
  logic       ram_read_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_1     <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      take_1     <= read_take;
      read_valid <= take_1;
    end
  end

  always_ff @(posedge clk) begin
    read_ring_1 <= read_ring;
    read_slot_1 <= ring_head[read_ring];
    zero_1      <= ring_zero[read_ring];
    zero_2      <= zero_1;
  end

  assign ram_read_enable = take_1 && !zero_1;

  // ===========================================================================
  // Write stage
  // ===========================================================================

  // A point counts in its ring only once its write has landed, so a take
  // never reads a word before it is written. A write to the word being read
  // at the same edge waits a cycle, because the two-port macro leaves such a
  // read undefined.
  logic        stage_valid;
  logic [1:0]  stage_ring;
  logic [5:0]  stage_slot;
  logic [31:0] stage_point;
  logic        stage_collide;
  logic        stage_drop;
  logic        stage_write;
  logic        stage_free;

  assign stage_collide = ram_read_enable && read_ring_1 == stage_ring && read_slot_1[5:1] == stage_slot[5:1];
  assign stage_drop    = ring_clear[stage_ring];
  assign stage_write   = stage_valid && !stage_collide && !stage_drop;
  assign stage_free    = !stage_valid || stage_write || stage_drop;

  for (genvar side = 0; side < 4; side++) begin : g_landed
    assign write_landed[side] = stage_write && stage_ring == 2'(side);
  end

  // ===========================================================================
  // Write arbiter
  // ===========================================================================

  logic [1:0] last_writer;
  logic [1:0] writer;

  always_comb begin
    logic [1:0] side;
    write_grant = '0;
    writer      = last_writer;
    for (int step = 1; step <= 4; step++) begin
      side = last_writer + 2'(step);
      if (stage_free && write_request[side] && write_grant == '0) begin
        write_grant[side] = 1'b1;
        writer            = side;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_writer <= '0;
      stage_valid <= 1'b0;
    end else begin
      last_writer <= writer;
      if (stage_free) begin
        stage_valid <= write_grant != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_grant != '0) begin
      stage_ring  <= writer;
      stage_slot  <= write_slot[writer];
      stage_point <= write_point[writer];
    end
  end

  // ===========================================================================
  // Ring SRAM
  // ===========================================================================

  logic [31:0] ram_point;

  cgt_halo_ram u_ram (
    .clk          (clk),
    .write_enable (stage_write),
    .write_ring   (stage_ring),
    .write_slot   (stage_slot),
    .write_point  (stage_point),
    .read_enable  (ram_read_enable),
    .read_ring    (read_ring_1),
    .read_slot    (read_slot_1),
    .read_point   (ram_point)
  );

  assign read_data = zero_2 ? 32'd0 : ram_point;

endmodule
