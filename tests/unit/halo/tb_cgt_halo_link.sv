// -----------------------------------------------------------------------------
// tb_cgt_halo_link.sv
// Unit testbench of two cluster links back to back
// -----------------------------------------------------------------------------

module tb_cgt_halo_link;

  localparam int RING_POINTS = 40;
  localparam int TIMEOUT     = 20000;
  localparam int MAX_REPORTS = 20;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // ===========================================================================
  // Two links, index 0 and 1, facing each other
  // ===========================================================================

  logic [1:0]  port_rst_n = 2'b00;
  logic [1:0]  rst_n;
  logic [1:0]  boundary = 2'b00;
  logic [1:0]  tx_up;
  logic [1:0]  tx_valid;
  logic [1:0]  tx_row;
  logic [63:0] tx_data [2];
  logic [1:0]  tx_credit;
  logic [1:0]  rx_credit;
  logic [1:0]  tile_tx_valid [2];
  logic [63:0] tile_tx_data [2];
  logic [1:0]  tile_tx_credit [2];
  logic [1:0]  tile_rx_valid [2];
  logic [63:0] tile_rx_data [2];
  logic [1:0]  tile_rx_credit [2];
  logic [1:0]  link_down;
  logic [1:0]  partner_up;
  logic [1:0]  idle;

  // Each cluster's internal reset is its port reset delayed by one flop
  always_ff @(posedge clk) begin
    rst_n <= port_rst_n;
  end

  for (genvar side = 0; side < 2; side++) begin : g_link
    cgt_halo_link u_link (
      .clk            (clk),
      .rst_n          (rst_n[side]),
      .port_rst_n     (port_rst_n[side]),
      .boundary       (boundary[side]),
      .link_tx_up     (tx_up[side]),
      .link_tx_valid  (tx_valid[side]),
      .link_tx_row    (tx_row[side]),
      .link_tx_data   (tx_data[side]),
      .link_tx_credit (tx_credit[side]),
      .link_rx_up     (tx_up[1-side]),
      .link_rx_valid  (tx_valid[1-side]),
      .link_rx_row    (tx_row[1-side]),
      .link_rx_data   (tx_data[1-side]),
      .link_rx_credit (rx_credit[side]),
      .tile_tx_valid  (tile_tx_valid[side]),
      .tile_tx_data   (tile_tx_data[side]),
      .tile_tx_credit (tile_tx_credit[side]),
      .tile_rx_valid  (tile_rx_valid[side]),
      .tile_rx_data   (tile_rx_data[side]),
      .tile_rx_credit (tile_rx_credit[side]),
      .link_down      (link_down[side]),
      .partner_up     (partner_up[side]),
      .idle           (idle[side])
    );
  end

  // ===========================================================================
  // Bookkeeping
  // ===========================================================================

  int errors = 0;
  int checks = 0;
  int cycle  = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int cover_alternation   = 0;
  int cover_partner_reset = 0;
  int cover_lost_in_reset = 0;
  int cover_full_buffer   = 0;
  int boundary_cycles [2] = '{0, 0};
  logic [1:0] boundary_before = 2'b00;
  logic [1:0] boundary_before2 = 2'b00;

  // ===========================================================================
  // Link credits on the wire, delayed at random
  // ===========================================================================

  int credit_delay_max = 6;
  int credit_due [2][$];

  // Credits keep their order and pass at most one a cycle. The delay stays
  // below the shortest reset, so no credit outlives its partner's session.
  for (genvar side = 0; side < 2; side++) begin : g_wire
    always @(posedge clk) begin
      int due;
      if (rx_credit[1-side]) begin
        due = cycle + $urandom_range(credit_delay_max);
        if (credit_due[side].size() > 0 && credit_due[side][$] >= due) begin
          due = credit_due[side][$] + 1;
        end
        credit_due[side].push_back(due);
      end
      if (credit_due[side].size() > 0 && credit_due[side][0] <= cycle) begin
        void'(credit_due[side].pop_front());
        tx_credit[side] <= 1'b1;
      end else begin
        tx_credit[side] <= 1'b0;
      end
    end
  end

  // Flits sent against the credits that reached the sender
  int link_held [2] = '{0, 0};

  for (genvar side = 0; side < 2; side++) begin : g_link_check
    always @(posedge clk) begin
      if (rst_n[side] !== 1'b1 || !partner_up[side]) begin
        link_held[side] = 0;
      end else begin
        if (tx_credit[side]) begin
          link_held[side]++;
        end
        if (tx_valid[side]) begin
          checks++;
          if (link_held[side] == 0) begin
            fail($sformatf("link %0d sent a flit without a credit", side));
          end
          link_held[side]--;
        end
      end
    end
  end

  // ===========================================================================
  // Edge tiles, two a link
  // ===========================================================================

  logic [31:0] expect_point [2][2][$];
  int          send_percent   = 50;
  int          take_delay_max = 20;
  int          send_stream [2][2];
  int          send_count [2][2];
  int          send_held [2][2];
  logic        send_odd [2][2];
  int          ring_up_cycles [2][2];
  int          ring_initial [2][2];
  int          ring_returns [2][2];
  int          ring_granted [2][2];
  int          ring_due [2][2][$];
  logic [1:0]  tile_up;
  logic [1:0]  tile_sending = 2'b11;

  // A tile port is active while its cluster is out of reset and its side is
  // neither a boundary nor down
  for (genvar side = 0; side < 2; side++) begin : g_tile_up
    assign tile_up[side] = rst_n[side] === 1'b1 && !boundary[side] && !link_down[side];
  end

  function automatic logic [31:0] make_point(input int side, input int row, input int stream,
                                             input int sequence_number);
    return {side[0], row[0], stream[5:0], sequence_number[23:0]};
  endfunction

  for (genvar side = 0; side < 2; side++) begin : g_tile_side
    for (genvar row = 0; row < 2; row++) begin : g_tile_row

      // Sender
      always @(posedge clk) begin
        if (!tile_up[side]) begin
          send_held[side][row] = 0;
          send_odd[side][row] = 1'b0;
          tile_tx_valid[side][row] <= 1'b0;
        end else begin
          if (tile_tx_credit[side][row]) begin
            send_held[side][row]++;
          end
          if (send_held[side][row] > 4) begin
            fail($sformatf("tile %0d.%0d holds %0d credits", side, row, send_held[side][row]));
          end
          // A stopped tile still completes its last flit, as a sweep sends pairs
          if ((tile_sending[side] || send_odd[side][row]) && send_held[side][row] > 0
              && $urandom_range(99) < send_percent) begin
            logic [31:0] point;
            send_count[side][row]++;
            point = make_point(side, row, send_stream[side][row], send_count[side][row]);
            tile_tx_valid[side][row] <= 1'b1;
            tile_tx_data[side][32*row +: 32] <= point;
            send_held[side][row]--;
            send_odd[side][row] = !send_odd[side][row];
            expect_point[1-side][row].push_back(point);
          end else begin
            tile_tx_valid[side][row] <= 1'b0;
          end
        end
      end

      // Ring: grants its size after a start delay, then one credit a point taken
      always @(posedge clk) begin
        if (!tile_up[side]) begin
          ring_up_cycles[side][row] = 0;
          ring_initial[side][row] = 0;
          ring_returns[side][row] = 0;
          ring_granted[side][row] = 0;
          ring_due[side][row].delete();
          tile_rx_credit[side][row] <= 1'b0;
        end else begin
          ring_up_cycles[side][row]++;
          if (ring_up_cycles[side][row] == 8) begin
            ring_initial[side][row] = RING_POINTS;
          end
          if (tile_rx_valid[side][row]) begin
            logic [31:0] point;
            checks++;
            if (ring_granted[side][row] == 0) begin
              fail($sformatf("tile %0d.%0d got a point without a credit", side, row));
            end
            ring_granted[side][row]--;
            point = tile_rx_data[side][32*row +: 32];
            if (expect_point[side][row].size() == 0) begin
              fail($sformatf("tile %0d.%0d got %h, nothing expected", side, row, point));
            end else begin
              logic [31:0] expected;
              expected = expect_point[side][row].pop_front();
              if (point !== expected) begin
                fail($sformatf("tile %0d.%0d got %h, expected %h", side, row, point, expected));
              end
            end
            ring_due[side][row].push_back(cycle + $urandom_range(take_delay_max));
          end
          while (ring_due[side][row].size() > 0 && ring_due[side][row][0] <= cycle) begin
            void'(ring_due[side][row].pop_front());
            ring_returns[side][row]++;
          end
          if (ring_initial[side][row] > 0) begin
            ring_initial[side][row]--;
            ring_granted[side][row]++;
            tile_rx_credit[side][row] <= 1'b1;
          end else if (ring_returns[side][row] > 0) begin
            ring_returns[side][row]--;
            ring_granted[side][row]++;
            tile_rx_credit[side][row] <= 1'b1;
          end else begin
            tile_rx_credit[side][row] <= 1'b0;
          end
        end
      end
    end

    // Points toward a cluster in reset, or over a link that is down, are lost
    always @(posedge clk) begin
      if (rst_n[side] !== 1'b1 || link_down[1-side] || link_down[side]) begin
        for (int row = 0; row < 2; row++) begin
          cover_lost_in_reset += expect_point[side][row].size();
          expect_point[side][row].delete();
        end
      end
    end
  end

  // ===========================================================================
  // Port checks
  // ===========================================================================

  for (genvar side = 0; side < 2; side++) begin : g_port_check
    always @(posedge clk) begin
      if (rst_n[side] === 1'b1) begin
        if ($isunknown({tx_up[side], tx_valid[side], rx_credit[side], tile_tx_credit[side],
                        tile_rx_valid[side], link_down[side], partner_up[side], idle[side]})) begin
          fail($sformatf("link %0d control output unknown", side));
        end
        if (!tx_up[side] && !boundary[side] && !boundary_before[side] && !boundary_before2[side]) begin
          fail($sformatf("link %0d up level low out of reset", side));
        end
        if (tx_up[side] && boundary[side] && boundary_before[side] && boundary_before2[side]) begin
          fail($sformatf("boundary link %0d drives its up level high", side));
        end
      end
      if (port_rst_n[side] === 1'b0 && rst_n[side] === 1'b0) begin
        if (tx_up[side] || tx_valid[side] || rx_credit[side] || tile_tx_credit[side] != 2'b00
            || tile_rx_valid[side] != 2'b00) begin
          fail($sformatf("link %0d handshake output high in reset", side));
        end
      end
      if (boundary[side] && rst_n[side] === 1'b1) begin
        if (link_down[side]) begin
          fail($sformatf("boundary link %0d reports link_down", side));
        end
        if (tx_valid[side] || rx_credit[side] || tile_tx_credit[side] != 2'b00
            || tile_rx_valid[side] != 2'b00) begin
          if (boundary_cycles[side] > 1) begin
            fail($sformatf("boundary link %0d moved a point or credit", side));
          end
        end
      end

      // Rows alternate while both have a flit
      if (rst_n[side] === 1'b1 && g_link[side].u_link.send && g_link[side].u_link.flit_ready == 2'b11) begin
        cover_alternation++;
        if (g_link[side].u_link.send_row == g_link[side].u_link.last_row) begin
          fail($sformatf("link %0d sent row %0d twice with both rows ready", side,
                         g_link[side].u_link.send_row));
        end
      end
      if (g_link[side].u_link.rx_count[0] == 3'd4 || g_link[side].u_link.rx_count[1] == 3'd4) begin
        cover_full_buffer++;
      end
    end
  end

  always @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      boundary_cycles[side] = boundary[side] ? boundary_cycles[side] + 1 : 0;
      boundary_before2[side] = boundary_before[side];
      boundary_before[side] = boundary[side];
    end
  end

  // ===========================================================================
  // Sequences
  // ===========================================================================

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_side(input int side, input int length);
    port_rst_n[side] = 1'b0;
    cycles(length);
    for (int row = 0; row < 2; row++) begin
      send_stream[side][row]++;
      send_count[side][row] = 0;
    end
    port_rst_n[side] = 1'b1;
  endtask

  // Stop the tiles' senders and wait until every point has arrived
  task automatic settle();
    int waited = 0;
    tile_sending = 2'b00;
    while (waited < TIMEOUT && !(idle == 2'b11 && expect_point[0][0].size() == 0
           && expect_point[0][1].size() == 0 && expect_point[1][0].size() == 0
           && expect_point[1][1].size() == 0 && tile_tx_valid[0] == 2'b00 && tile_tx_valid[1] == 2'b00)) begin
      @(negedge clk);
      waited++;
    end
    if (waited == TIMEOUT) begin
      fail($sformatf("points still outstanding: %0d %0d %0d %0d, idle %b", expect_point[0][0].size(),
                     expect_point[0][1].size(), expect_point[1][0].size(), expect_point[1][1].size(), idle));
    end
    tile_sending = 2'b11;
  endtask

  // ===========================================================================
  // Test
  // ===========================================================================

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int side = 0; side < 2; side++) begin
      for (int row = 0; row < 2; row++) begin
        send_stream[side][row] = 1;
        send_count[side][row] = 0;
        tile_tx_valid[side][row] = 1'b0;
        tile_rx_credit[side][row] = 1'b0;
      end
    end

    // Both clusters leave reset a cycle apart
    cycles(4);
    port_rst_n[0] = 1'b1;
    cycles(1);
    port_rst_n[1] = 1'b1;

    // Steady traffic with random credit delays
    cycles(3000);
    settle();

    // Fast tiles, slow rings: buffers fill and rows alternate
    send_percent = 100;
    take_delay_max = 200;
    cycles(3000);
    settle();
    take_delay_max = 2;
    cycles(2000);
    settle();

    // Partner reset in mid-traffic, each side in turn
    send_percent = 60;
    take_delay_max = 30;
    for (int round = 0; round < 6; round++) begin
      cycles($urandom_range(200, 600));
      cover_partner_reset++;
      reset_side(round % 2, $urandom_range(10, 30));
    end
    cycles(2000);
    settle();

    // Both links boundaries, then connected again
    boundary = 2'b11;
    cycles(500);
    boundary = 2'b00;
    cycles(2000);
    settle();

    // Boundary bits written at different times, between solves
    tile_sending = 2'b00;
    boundary = 2'b01;
    cycles($urandom_range(1, 40));
    boundary = 2'b11;
    cycles($urandom_range(1, 40));
    boundary = 2'b10;
    cycles($urandom_range(1, 40));
    boundary = 2'b00;
    tile_sending = 2'b11;
    cycles(2000);
    settle();
    tile_sending = 2'b00;
    boundary = 2'b10;
    cycles($urandom_range(1, 40));
    boundary = 2'b11;
    cycles($urandom_range(1, 40));
    boundary = 2'b01;
    cycles($urandom_range(1, 40));
    boundary = 2'b00;
    tile_sending = 2'b11;
    cycles(2000);
    settle();

    $display("tb_cgt_halo_link: %0d points and flits checked", checks);
    $display("cover: alternations %0d, partner resets %0d, points lost in resets %0d, full buffers %0d",
             cover_alternation, cover_partner_reset, cover_lost_in_reset, cover_full_buffer);
    if (cover_alternation == 0 || cover_lost_in_reset == 0 || cover_full_buffer == 0) begin
      fail("a required case was not reached");
    end
    if (errors != 0) begin
      $display("tb_cgt_halo_link: FAIL, %0d errors", errors);
      $fatal(1);
    end
    $display("tb_cgt_halo_link: PASS");
    $finish;
  end

endmodule
