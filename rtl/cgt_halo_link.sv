// -----------------------------------------------------------------------------
// cgt_halo_link.sv
// Cluster halo link to the west or east neighbour
// -----------------------------------------------------------------------------

module cgt_halo_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        boundary,
  output logic        link_tx_up,
  output logic        link_tx_valid,
  output logic        link_tx_row,
  output logic [63:0] link_tx_data,
  input  logic        link_tx_credit,
  input  logic        link_rx_up,
  input  logic        link_rx_valid,
  input  logic        link_rx_row,
  input  logic [63:0] link_rx_data,
  output logic        link_rx_credit,
  input  logic [1:0]  tile_tx_valid,
  input  logic [63:0] tile_tx_data,
  output logic [1:0]  tile_tx_credit,
  output logic [1:0]  tile_rx_valid,
  output logic [63:0] tile_rx_data,
  input  logic [1:0]  tile_rx_credit,
  output logic        link_down,
  output logic        partner_up,
  output logic        idle
);

  localparam int START_DELAY = 8;

  // ===========================================================================
  // Cluster edge flops
  // ===========================================================================

  logic        rx_valid;
  logic        rx_row;
  logic [63:0] rx_data;
  logic        tx_credit;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      link_tx_up <= 1'b0;
    end else begin
      link_tx_up <= !boundary;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partner_up <= 1'b0;
      rx_valid   <= 1'b0;
      tx_credit  <= 1'b0;
    end else begin
      partner_up <= link_rx_up;
      rx_valid   <= link_rx_valid;
      tx_credit  <= link_tx_credit;
    end
  end

  always_ff @(posedge clk) begin
    rx_row  <= link_rx_row;
    rx_data <= link_rx_data;
  end

  // ===========================================================================
  // Link state and start delay
  // ===========================================================================

  logic       active;
  logic [3:0] start_count;
  logic       start;
  logic       granting;

  // While the partner is down or the link is a boundary, every counter and
  // buffer below is held clear
  assign active    = !boundary && partner_up;
  assign link_down = !boundary && !partner_up;

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      start_count <= '0;
    end else if (start_count != 4'(START_DELAY)) begin
      start_count <= start_count + 4'd1;
    end
  end

  assign start    = active && start_count == 4'(START_DELAY - 1);
  assign granting = active && start_count == 4'(START_DELAY);

  // ===========================================================================
  // Tile input flops
  // ===========================================================================

  // A point or credit counts only when the link was active in the cycle that
  // captured it, so a pulse sent before the partner went down is never
  // counted after it comes back.
  logic [1:0]  point_in_valid;
  logic [63:0] point_in_data;
  logic [1:0]  credit_in;
  logic        active_before;
  logic [1:0]  point_arrived;
  logic [1:0]  credit_arrived;

  always_ff @(posedge clk) begin
    point_in_valid <= tile_tx_valid;
    point_in_data  <= tile_tx_data;
    credit_in      <= tile_rx_credit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_before <= 1'b0;
    end else begin
      active_before <= active;
    end
  end

  assign point_arrived  = active_before ? point_in_valid : 2'b00;
  assign credit_arrived = active_before ? credit_in : 2'b00;

  // ===========================================================================
  // Points from the tiles, paired into flits
  // ===========================================================================

  logic [31:0] tx_point [2][4];
  logic [1:0]  tx_head [2];
  logic [2:0]  tx_count [2];
  logic [1:0]  tx_push;
  logic [1:0]  flit_ready;
  logic [2:0]  link_credits;
  logic        send;
  logic        send_row;
  logic        last_row;

  for (genvar row = 0; row < 2; row++) begin : g_tx_row
    assign tx_push[row]    = active && point_arrived[row];
    assign flit_ready[row] = tx_count[row] >= 3'd2;

    always_ff @(posedge clk) begin
      if (!rst_n || !active) begin
        tx_head[row]  <= '0;
        tx_count[row] <= '0;
      end else begin
        if (send && send_row == 1'(row)) begin
          tx_head[row] <= tx_head[row] + 2'd2;
        end
        tx_count[row] <= tx_count[row] + 3'(tx_push[row]) - ((send && send_row == 1'(row)) ? 3'd2 : 3'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (tx_push[row]) begin
        tx_point[row][tx_head[row] + tx_count[row][1:0]] <= point_in_data[32*row +: 32];
      end
    end
  end

  // Rows alternate when both have a flit
  assign send_row = (flit_ready[0] && flit_ready[1]) ? !last_row : flit_ready[1];
  assign send     = active && (flit_ready != 2'b00) && (link_credits != 3'd0 || tx_credit);

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      last_row <= 1'b1;
    end else if (send) begin
      last_row <= send_row;
    end
  end

  // A boundary drives its up level low, so both ends clear their counters
  always_ff @(posedge clk) begin
    if (!rst_n || !partner_up || boundary) begin
      link_credits <= '0;
    end else begin
      link_credits <= link_credits + 3'(tx_credit) - 3'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      link_tx_valid <= 1'b0;
      link_tx_row   <= 1'b0;
    end else begin
      link_tx_valid <= send;
      if (send) begin
        link_tx_row <= send_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      link_tx_data <= {tx_point[send_row][tx_head[send_row] + 2'd1], tx_point[send_row][tx_head[send_row]]};
    end
  end

  assign idle = point_arrived == 2'b00 && tx_count[0] == 3'd0 && tx_count[1] == 3'd0 && !link_tx_valid;

  // ===========================================================================
  // Point credits to the tiles' senders
  // ===========================================================================

  // Four point credits a tile, two flits, returned two at a time as each
  // flit leaves
  logic [2:0] tile_owed [2];
  logic [1:0] tile_grant;

  for (genvar row = 0; row < 2; row++) begin : g_tile_credit
    assign tile_grant[row] = granting && tile_owed[row] != 3'd0;

    always_ff @(posedge clk) begin
      if (!rst_n || !active) begin
        tile_owed[row] <= '0;
      end else begin
        tile_owed[row] <= tile_owed[row] + (start ? 3'd4 : 3'd0)
                          + ((send && send_row == 1'(row)) ? 3'd2 : 3'd0) - 3'(tile_grant[row]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      tile_tx_credit <= 2'b00;
    end else begin
      tile_tx_credit <= tile_grant;
    end
  end

  // ===========================================================================
  // Flits from the partner, one buffer a row
  // ===========================================================================

  // Each row holds all four link credits, so a row whose tile is stalled
  // never holds back the other
  logic [63:0] rx_flit [2][4];
  logic [1:0]  rx_head [2];
  logic [2:0]  rx_count [2];
  logic [1:0]  rx_push;
  logic [1:0]  rx_high;
  logic [5:0]  tile_credits [2];
  logic [1:0]  deliver;
  logic [1:0]  flit_done;

  for (genvar row = 0; row < 2; row++) begin : g_rx_row
    assign rx_push[row]   = active && rx_valid && rx_row == 1'(row);
    assign deliver[row]   = active && rx_count[row] != 3'd0
                            && (tile_credits[row] != 6'd0 || credit_arrived[row]);
    assign flit_done[row] = deliver[row] && rx_high[row];

    always_ff @(posedge clk) begin
      if (!rst_n || !active) begin
        rx_head[row]      <= '0;
        rx_count[row]     <= '0;
        rx_high[row]      <= 1'b0;
        tile_credits[row] <= '0;
      end else begin
        if (flit_done[row]) begin
          rx_head[row] <= rx_head[row] + 2'd1;
        end
        if (deliver[row]) begin
          rx_high[row] <= !rx_high[row];
        end
        rx_count[row]     <= rx_count[row] + 3'(rx_push[row]) - 3'(flit_done[row]);
        tile_credits[row] <= tile_credits[row] + 6'(credit_arrived[row]) - 6'(deliver[row]);
      end
    end

    always_ff @(posedge clk) begin
      if (rx_push[row]) begin
        rx_flit[row][rx_head[row] + rx_count[row][1:0]] <= rx_data;
      end
    end

    always_ff @(posedge clk) begin
      if (deliver[row]) begin
        tile_rx_data[32*row +: 32] <= rx_high[row] ? rx_flit[row][rx_head[row]][63:32]
                                                   : rx_flit[row][rx_head[row]][31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      tile_rx_valid <= 2'b00;
    end else begin
      tile_rx_valid <= deliver;
    end
  end

  // ===========================================================================
  // Link credits to the partner
  // ===========================================================================

  logic [2:0] link_owed;
  logic       link_grant;

  assign link_grant = granting && link_owed != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      link_owed <= '0;
    end else begin
      link_owed <= link_owed + (start ? 3'd4 : 3'd0) + 3'(flit_done[0]) + 3'(flit_done[1]) - 3'(link_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      link_rx_credit <= 1'b0;
    end else begin
      link_rx_credit <= link_grant;
    end
  end

endmodule
