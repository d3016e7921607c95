// -----------------------------------------------------------------------------
// tb_cgt_halo.sv
// Unit testbench of the tile halo subsystem
// -----------------------------------------------------------------------------

module tb_cgt_halo;

  localparam int RING  [4] = '{40, 40, 24, 24};
  localparam int SWEEP [4] = '{32, 32, 16, 16};
  localparam int TIMEOUT     = 40000;
  localparam int MAX_REPORTS = 20;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic         port_rst_n = 1'b0;
  logic         rst_n;
  logic [3:0]   boundary = 4'b0000;
  logic [1:0]   link_down = 2'b00;
  logic [3:0]   edge_tx_valid;
  logic [127:0] edge_tx_data;
  logic [3:0]   edge_tx_credit;
  logic [3:0]   edge_rx_valid;
  logic [127:0] edge_rx_data;
  logic [3:0]   edge_rx_credit;
  logic [3:0]   send_valid;
  logic [127:0] send_data;
  logic [3:0]   send_ready;
  logic [3:0]   read_avail;
  logic         read_take;
  logic [1:0]   read_ring;
  logic         read_valid;
  logic [31:0]  read_data;
  logic         front_start = 1'b0;
  logic         drain = 1'b0;
  logic         drained;

  // The tile's internal reset is its port reset delayed by one flop
  always_ff @(posedge clk) begin
    rst_n <= port_rst_n;
  end

  cgt_halo dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_rst_n     (port_rst_n),
    .boundary       (boundary),
    .link_down      (link_down),
    .edge_tx_valid  (edge_tx_valid),
    .edge_tx_data   (edge_tx_data),
    .edge_tx_credit (edge_tx_credit),
    .edge_rx_valid  (edge_rx_valid),
    .edge_rx_data   (edge_rx_data),
    .edge_rx_credit (edge_rx_credit),
    .send_valid     (send_valid),
    .send_data      (send_data),
    .send_ready     (send_ready),
    .read_avail     (read_avail),
    .read_take      (read_take),
    .read_ring      (read_ring),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .front_start    (front_start),
    .drain          (drain),
    .drained        (drained)
  );

  // The tile's halo fetch takes the points in the directed stop case
  logic        use_fetch     = 1'b0;
  logic        front_take    = 1'b0;
  logic [1:0]  front_ring    = 2'd0;
  logic        fetch_start   = 1'b0;
  logic [7:0]  fetch_word    = 8'd0;
  logic        fetch_hold    = 1'b1;
  logic        fetch_advance = 1'b0;
  logic        fetch_take;
  logic [1:0]  fetch_ring;
  logic        fetch_ready;
  logic [31:0] fetch_side;
  logic [31:0] fetch_even;
  logic [31:0] fetch_odd;

  assign read_take = use_fetch ? fetch_take : front_take;
  assign read_ring = use_fetch ? fetch_ring : front_ring;

  cgt_halo_fetch u_fetch (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (fetch_start),
    .word       (fetch_word),
    .hold_takes (fetch_hold),
    .advance    (fetch_advance),
    .read_avail (read_avail),
    .read_take  (fetch_take),
    .read_ring  (fetch_ring),
    .read_data  (read_data),
    .ready      (fetch_ready),
    .side_point (fetch_side),
    .even_point (fetch_even),
    .odd_point  (fetch_odd)
  );

  // ===========================================================================
  // Bookkeeping
  // ===========================================================================

  int errors = 0;
  int checks = 0;
  int cycle  = 0;
  int epoch  = 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [31:0] make_point(input int side, input int stream, input int sequence_number);
    return {side[1:0], stream[5:0], sequence_number[23:0]};
  endfunction

  // Coverage of the required cases
  int cover_four_arrivals  = 0;
  int cover_fresh_take     = 0;
  int cover_ring_full [4]  = '{0, 0, 0, 0};
  int cover_link_down      = 0;
  int cover_owed_arriving  = 0;
  int cover_next_kept      = 0;
  int cover_reset_traffic  = 0;
  int cover_boundary_reads = 0;
  int cover_discards       = 0;
  int cover_collisions     = 0;
  int cover_pending_take   = 0;

  // ===========================================================================
  // Expected side state
  // ===========================================================================

  // Sides that read +0: off one edge after boundary or link_down, muted after
  // a loss until the solve is drained
  logic [3:0] side_input;
  logic [3:0] off_model;
  logic [3:0] lost_model;
  logic       active_model;
  logic [3:0] zero_model;

  assign side_input = boundary | {2'b00, link_down};
  assign zero_model = off_model | (lost_model & {4{active_model}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      off_model    <= 4'b1111;
      lost_model   <= 4'b0000;
      active_model <= 1'b0;
    end else begin
      off_model <= side_input;
      if (drain) begin
        active_model <= 1'b0;
      end else if (front_start) begin
        active_model <= 1'b1;
      end
      for (int side = 0; side < 4; side++) begin
        if (off_model[side]) begin
          lost_model[side] <= 1'b1;
        end else if (front_start && !active_model) begin
          lost_model[side] <= 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Neighbours sending into the rings
  // ===========================================================================

  logic [31:0] expect_ring [4][$];
  int          skip_ring [4]     = '{0, 0, 0, 0};
  int          arrive_percent [4] = '{50, 50, 50, 50};
  int          arrive_allowed [4] = '{0, 0, 0, 0};
  int          arrive_sent [4]    = '{0, 0, 0, 0};
  int          arrive_credits [4] = '{0, 0, 0, 0};
  int          arrive_stream [4]  = '{1, 1, 1, 1};
  logic [3:0]  neighbour_up;

  assign neighbour_up = {4{rst_n}} & ~side_input;

  for (genvar side = 0; side < 4; side++) begin : g_neighbour
    always @(posedge clk) begin
      if (off_model[side]) begin
        expect_ring[side].delete();
        skip_ring[side] = 0;
      end
      if (!neighbour_up[side]) begin
        arrive_credits[side] = 0;
        edge_rx_valid[side] <= 1'b0;
      end else begin
        if (edge_rx_credit[side]) begin
          arrive_credits[side]++;
        end
        if (arrive_credits[side] + expect_ring[side].size() > RING[side]) begin
          fail($sformatf("side %0d holds %0d credits with %0d points unread", side,
                         arrive_credits[side], expect_ring[side].size()));
        end
        if (arrive_credits[side] > 0 && arrive_sent[side] < arrive_allowed[side]
            && $urandom_range(99) < arrive_percent[side]) begin
          logic [31:0] point;
          point = make_point(side, arrive_stream[side], arrive_sent[side] + 1);
          edge_rx_valid[side] <= 1'b1;
          edge_rx_data[32*side +: 32] <= point;
          arrive_credits[side]--;
          arrive_sent[side]++;
          if (skip_ring[side] > 0) begin
            skip_ring[side]--;
          end else begin
            expect_ring[side].push_back(point);
          end
        end else begin
          edge_rx_valid[side] <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (edge_rx_valid == 4'b1111) begin
      cover_four_arrivals++;
    end
    if (dut.stage_valid && dut.stage_collide) begin
      cover_collisions++;
    end
  end

  // No credit in the first eight cycles after reset
  int         since_reset = 0;
  logic [3:0] off_model_1;

  always @(posedge clk) begin
    off_model_1 <= off_model;
    if (!rst_n) begin
      since_reset = 0;
    end else begin
      since_reset++;
      if (edge_rx_credit != 4'b0000 && since_reset <= 8) begin
        fail($sformatf("credit %b granted %0d cycles after reset", edge_rx_credit, since_reset));
      end
    end
    if (rst_n && (edge_rx_credit & off_model & off_model_1) != 4'b0000) begin
      fail("credit granted on a side that is off");
    end
    if (rst_n && (edge_tx_valid & off_model & off_model_1) != 4'b0000) begin
      fail("point sent on a side that is off");
    end
  end

  // ===========================================================================
  // Stencil front taking points
  // ===========================================================================

  int          take_goal [4]  = '{0, 0, 0, 0};
  int          take_percent   = 60;
  logic        take_free      = 1'b0;
  int          solve_taken [4] = '{0, 0, 0, 0};
  logic [31:0] read_expect_1;
  logic [31:0] read_expect_2;
  logic        take_1 = 1'b0;
  logic        take_2 = 1'b0;

  // Decide in the cycle, from the current read_avail
  always @(negedge clk) begin
    logic [3:0] wanted;
    front_take = 1'b0;
    if (rst_n && $urandom_range(99) < take_percent) begin
      for (int side = 0; side < 4; side++) begin
        wanted[side] = read_avail[side] && (take_free || take_goal[side] > 0);
      end
      if (wanted != 4'b0000) begin
        int side;
        do begin
          side = $urandom_range(3);
        end while (!wanted[side]);
        front_take = 1'b1;
        front_ring = 2'(side);
        if (!take_free) begin
          take_goal[side]--;
        end
      end
    end
  end

  // Expected point, checked two edges later
  always @(posedge clk) begin
    if (!rst_n) begin
      take_1 <= 1'b0;
      take_2 <= 1'b0;
    end else begin
      take_1 <= read_take;
      take_2 <= take_1;
      if (read_take) begin
        if (zero_model[read_ring]) begin
          read_expect_1 <= 32'd0;
          cover_boundary_reads++;
        end else if (expect_ring[read_ring].size() == 0) begin
          fail($sformatf("take of ring %0d with no point sent", read_ring));
          read_expect_1 <= 32'hxxxxxxxx;
        end else begin
          read_expect_1 <= expect_ring[read_ring].pop_front();
          solve_taken[read_ring]++;
        end
      end
      read_expect_2 <= read_expect_1;
    end
    if (rst_n !== 1'b1) begin
      // Outputs are unknown before the first reset edge
    end else if ($isunknown({edge_tx_valid, edge_rx_credit, send_ready, read_avail, read_valid, drained})) begin
      fail("control output unknown after reset");
    end else if (read_valid !== take_2) begin
      fail($sformatf("read_valid %b, take two cycles before %b", read_valid, take_2));
    end else if (read_valid) begin
      checks++;
      if (read_data !== read_expect_2) begin
        fail($sformatf("read %h, expected %h", read_data, read_expect_2));
      end
    end
  end

  // Take of a point written at the edge before
  logic [3:0] written_1;

  for (genvar side = 0; side < 4; side++) begin : g_probe
    always @(posedge clk) begin
      written_1[side] <= dut.write_landed[side];
      if (read_take && read_ring == 2'(side) && written_1[side]
          && dut.g_port[side].u_port.ring_count == 1) begin
        cover_fresh_take++;
      end
      if (int'(dut.g_port[side].u_port.ring_count) == RING[side]) begin
        cover_ring_full[side]++;
      end
      if (int'(dut.g_port[side].u_port.ring_count) > RING[side]) begin
        fail($sformatf("ring %0d holds %0d points", side, dut.g_port[side].u_port.ring_count));
      end
    end
  end

  // ===========================================================================
  // Sweep engine sending points
  // ===========================================================================

  int          send_percent = 30;
  int          send_stream [4] = '{1, 1, 1, 1};
  int          send_count [4]  = '{0, 0, 0, 0};
  logic [31:0] expect_edge [4][$];

  logic [3:0] send_accepting = 4'b0000;

  // Offers change only after the edge that accepts them
  always @(negedge clk) begin
    for (int side = 0; side < 4; side++) begin
      if (!rst_n) begin
        send_valid[side] = 1'b0;
      end else if (send_accepting[side]) begin
        send_valid[side] = 1'b0;
        send_count[side]++;
      end
      if (rst_n && !send_valid[side] && $urandom_range(99) < send_percent) begin
        send_valid[side] = 1'b1;
        send_data[32*side +: 32] = make_point(side, send_stream[side], send_count[side] + 1);
      end
      send_accepting[side] = send_valid[side] && send_ready[side];
    end
  end

  always @(posedge clk) begin
    for (int side = 0; side < 4; side++) begin
      if (rst_n && send_valid[side] && send_ready[side] && !zero_model[side]) begin
        expect_edge[side].push_back(send_data[32*side +: 32]);
      end
    end
  end

  // ===========================================================================
  // Partners receiving from the edge
  // ===========================================================================

  int partner_up_cycles [4] = '{0, 0, 0, 0};
  int partner_initial [4]   = '{0, 0, 0, 0};
  int partner_returns [4]   = '{0, 0, 0, 0};
  int partner_held [4]      = '{0, 0, 0, 0};
  int partner_due [4][$];
  int credit_delay_max      = 12;

  for (genvar side = 0; side < 4; side++) begin : g_partner
    always @(posedge clk) begin
      if (off_model[side]) begin
        expect_edge[side].delete();
      end
      if (!neighbour_up[side]) begin
        partner_up_cycles[side] = 0;
        partner_initial[side] = 0;
        partner_returns[side] = 0;
        partner_held[side] = 0;
        partner_due[side].delete();
        edge_tx_credit[side] <= 1'b0;
      end else begin
        partner_up_cycles[side]++;
        if (partner_up_cycles[side] == 8) begin
          partner_initial[side] = RING[side];
        end

        // Points sent, against credits
        if (edge_tx_valid[side]) begin
          checks++;
          if (partner_held[side] == 0) begin
            fail($sformatf("side %0d sent a point without a credit", side));
          end
          partner_held[side]--;
          if (expect_edge[side].size() == 0) begin
            fail($sformatf("side %0d sent %h, nothing expected", side, edge_tx_data[32*side +: 32]));
          end else begin
            logic [31:0] point;
            point = expect_edge[side].pop_front();
            if (edge_tx_data[32*side +: 32] !== point) begin
              fail($sformatf("side %0d sent %h, expected %h", side, edge_tx_data[32*side +: 32], point));
            end
          end
          partner_due[side].push_back(cycle + $urandom_range(credit_delay_max));
        end

        // Credits returned as the partner's stencil takes the points
        while (partner_due[side].size() > 0 && partner_due[side][0] <= cycle) begin
          void'(partner_due[side].pop_front());
          partner_returns[side]++;
        end
        if (partner_initial[side] > 0) begin
          partner_initial[side]--;
          partner_held[side]++;
          edge_tx_credit[side] <= 1'b1;
        end else if (partner_returns[side] > 0 && $urandom_range(3) != 0) begin
          partner_returns[side]--;
          partner_held[side]++;
          edge_tx_credit[side] <= 1'b1;
        end else begin
          edge_tx_credit[side] <= 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Sequences
  // ===========================================================================

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pulse_front_start();
    front_start = 1'b1;
    @(negedge clk);
    front_start = 1'b0;
  endtask

  task automatic wait_takes();
    int waited = 0;
    while (take_goal[0] + take_goal[1] + take_goal[2] + take_goal[3] > 0 && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (waited == TIMEOUT) begin
      fail($sformatf("takes stuck, goals %0d %0d %0d %0d, avail %b", take_goal[0], take_goal[1],
                     take_goal[2], take_goal[3], read_avail));
      for (int side = 0; side < 4; side++) begin
        $display("  side %0d sent %0d allowed %0d credits %0d expect %0d", side, arrive_sent[side],
                 arrive_allowed[side], arrive_credits[side], expect_ring[side].size());
      end
      for (int side = 0; side < 4; side++) begin
        take_goal[side] = 0;
      end
    end
    @(negedge clk);
    @(negedge clk);
  endtask

  task automatic reset_models();
    epoch++;
    for (int side = 0; side < 4; side++) begin
      expect_ring[side].delete();
      expect_edge[side].delete();
      skip_ring[side]      = 0;
      arrive_sent[side]    = 0;
      arrive_allowed[side] = 0;
      arrive_stream[side]  = epoch;
      send_stream[side]    = epoch;
      send_count[side]     = 0;
      take_goal[side]      = 0;
      solve_taken[side]    = 0;
    end
  endtask

  task automatic apply_reset(input int length);
    port_rst_n = 1'b0;
    cycles(length);
    reset_models();
    port_rst_n = 1'b1;
    cycles(2);
  endtask

  int early_added [4] = '{0, 0, 0, 0};
  int losses_running  = 0;

  // Partner of one side resets: it sends nothing more of this solve, and
  // after coming back sends the first points of the next one
  task automatic link_loss(input int side, input int delay, input int length, input int next_points);
    cycles(delay);
    link_down[side] = 1'b1;
    arrive_allowed[side] = arrive_sent[side];
    cover_link_down++;
    cycles(length);
    link_down[side] = 1'b0;
    arrive_stream[side]++;
    arrive_sent[side] = 0;
    arrive_allowed[side] = next_points;
    early_added[side] = next_points;
    losses_running--;
  endtask

  // Points sent early for this solve count against its own
  task automatic allow_arrivals(input int sweeps);
    for (int side = 0; side < 4; side++) begin
      if (!side_input[side]) begin
        if (early_added[side] < SWEEP[side] * sweeps) begin
          arrive_allowed[side] += SWEEP[side] * sweeps - early_added[side];
          early_added[side] = 0;
        end else begin
          early_added[side] -= SWEEP[side] * sweeps;
        end
      end
      solve_taken[side] = 0;
    end
  endtask

  int slow_percent [4];

  // Stop: each ring owes what the solve's sweeps sent less what it took
  task automatic stop_solve(input int sweeps, input bit slow_tail);
    int owed [4];
    int saved_send;
    int waited;
    bit any_owed;

    while (losses_running > 0) begin
      @(negedge clk);
    end
    any_owed = 1'b0;
    for (int side = 0; side < 4; side++) begin
      if (zero_model[side] || lost_model[side]) begin
        owed[side] = 0;
      end else begin
        owed[side] = SWEEP[side] * sweeps - solve_taken[side];
      end
      if (owed[side] > 0) begin
        any_owed = 1'b1;
      end
    end
    saved_send = send_percent;
    send_percent = 0;
    drain = 1'b1;
    @(posedge clk);
    #1;
    drain = 1'b0;
    for (int side = 0; side < 4; side++) begin
      int from_ring;
      from_ring = owed[side] < expect_ring[side].size() ? owed[side] : expect_ring[side].size();
      repeat (from_ring) void'(expect_ring[side].pop_front());
      skip_ring[side] = owed[side] - from_ring;
      if (skip_ring[side] > 0) begin
        cover_owed_arriving++;
      end
      cover_discards += owed[side];
    end
    if (any_owed && drained) begin
      fail("drained high just after a drain with points owed");
    end
    if (slow_tail) begin
      cycles(50);
      for (int side = 0; side < 4; side++) begin
        arrive_percent[side] = slow_percent[side];
      end
    end

    waited = 0;
    while (!(drained && send_valid == 4'b0000) && waited < TIMEOUT) begin
      for (int side = 0; side < 4; side++) begin
        if (skip_ring[side] > 0 && drained) begin
          fail($sformatf("drained with %0d points of ring %0d still owed", skip_ring[side], side));
        end
      end
      @(negedge clk);
      waited++;
    end
    if (waited == TIMEOUT) begin
      fail("drained never rose");
    end
    for (int side = 0; side < 4; side++) begin
      if (skip_ring[side] != 0) begin
        fail($sformatf("ring %0d drained with %0d points not yet arrived", side, skip_ring[side]));
      end
      if (neighbour_up[side] && expect_edge[side].size() != 0) begin
        fail($sformatf("side %0d drained with %0d points not sent", side, expect_edge[side].size()));
      end
      if (early_added[side] != 0 && expect_ring[side].size() != 0) begin
        cover_next_kept++;
      end
    end
    send_percent = saved_send;
    cycles($urandom_range(30));
  endtask

  // One solve: a first sweep that reads no halo, full sweeps, then a front
  // that is abandoned by the stop
  task automatic run_solve(input int sweeps, input int stall, input bit slow_tail, input int next_sweeps,
                           input bit early_next, input bit abandon = 1'b1);
    int abandoned [4];

    allow_arrivals(sweeps);

    for (int sweep = 0; sweep < sweeps; sweep++) begin
      // A slow neighbour still owes most of its last sweep at the stop
      if (slow_tail && sweep == sweeps - 1) begin
        for (int side = 0; side < 4; side++) begin
          slow_percent[side] = arrive_percent[side];
          arrive_percent[side] = 1;
        end
      end
      pulse_front_start();
      if (sweep == 0) begin
        cycles($urandom_range(40));
      end else begin
        if (sweep == 1 && stall > 0) begin
          cycles(stall);
        end
        for (int side = 0; side < 4; side++) begin
          take_goal[side] = SWEEP[side];
        end
        wait_takes();
      end
    end

    // A stop after a lost link comes with no new front
    if (abandon) begin
      pulse_front_start();
      for (int side = 0; side < 4; side++) begin
        abandoned[side] = $urandom_range(slow_tail ? 3 : SWEEP[side] - 1);
        take_goal[side] = abandoned[side];
      end
      wait_takes();
    end

    // A neighbour that has already restarted sends the next solve early
    if (early_next) begin
      for (int side = 0; side < 4; side++) begin
        if (neighbour_up[side]) begin
          arrive_allowed[side] += SWEEP[side] * next_sweeps;
          early_added[side] += SWEEP[side] * next_sweeps;
        end
      end
    end

    stop_solve(sweeps, slow_tail);
  endtask

  // ===========================================================================
  // Directed stop through the tile's fetch
  // ===========================================================================

  logic [31:0] fetch_head [4];

  task automatic wait_arrived();
    int waited = 0;
    for (int side = 0; side < 4; side++) begin
      while (!zero_model[side] && expect_ring[side].size() < SWEEP[side] && waited < TIMEOUT) begin
        @(negedge clk);
        waited++;
      end
    end
    if (waited == TIMEOUT) begin
      fail("a sweep's points never arrived");
    end
  endtask

  // The fetch is released in the cycle of the front start and started in the
  // next, as the sweep engine does
  task automatic start_fetch_front();
    for (int side = 0; side < 4; side++) begin
      fetch_head[side] = zero_model[side] || expect_ring[side].size() == 0 ? 32'd0 : expect_ring[side][0];
    end
    front_start = 1'b1;
    fetch_hold = 1'b0;
    @(negedge clk);
    front_start = 1'b0;
    fetch_word = 8'd0;
    fetch_start = 1'b1;
    @(negedge clk);
    fetch_start = 1'b0;
  endtask

  // Row k of a sweep holds point k of the west and east rings and points 2 j
  // and 2 j + 1 of the spine or far ring for word j of rows 0 and 31
  task automatic check_fetched(input int word);
    int          column_pair;
    int          row;
    int          side_ring;
    int          row_ring;
    logic [31:0] expected;
    column_pair = word % 8;
    row = word / 8;
    side_ring = column_pair == 0 ? 0 : 1;
    row_ring = row == 0 ? 2 : 3;
    if (column_pair == 0 || column_pair == 7) begin
      expected = zero_model[side_ring] ? 32'd0 : fetch_head[side_ring] + 32'(row);
      checks++;
      if (fetch_side !== expected) begin
        fail($sformatf("word %0d side point %h, expected %h", word, fetch_side, expected));
      end
    end
    if (row == 0 || row == 31) begin
      expected = zero_model[row_ring] ? 32'd0 : fetch_head[row_ring] + 32'(2 * column_pair);
      checks += 2;
      if (fetch_even !== expected) begin
        fail($sformatf("word %0d even point %h, expected %h", word, fetch_even, expected));
      end
      expected = zero_model[row_ring] ? 32'd0 : expected + 32'd1;
      if (fetch_odd !== expected) begin
        fail($sformatf("word %0d odd point %h, expected %h", word, fetch_odd, expected));
      end
    end
  endtask

  task automatic fetch_sweep();
    int waited;
    start_fetch_front();
    for (int word = 0; word < 256; word++) begin
      if (word % 8 == 0 || word % 8 == 7 || word / 8 == 0 || word / 8 == 31) begin
        if (word != 0) begin
          fetch_word = 8'(word);
          fetch_start = 1'b1;
          @(negedge clk);
          fetch_start = 1'b0;
        end
        waited = 0;
        while (!fetch_ready && waited < TIMEOUT) begin
          @(negedge clk);
          waited++;
        end
        if (waited == TIMEOUT) begin
          fail($sformatf("fetch of word %0d stuck, avail %b", word, read_avail));
          return;
        end

        // The last point returns two edges after its take
        cycles(2);
        fetch_advance = 1'b1;
        @(negedge clk);
        fetch_advance = 1'b0;
        check_fetched(word);
      end
    end
  endtask

  // A solve whose stop comes right after a front start, with the fetch still
  // owing some points of word 0 and the last takes still being read
  task automatic fetch_solve(input int reading_sweeps, input int stop_takes);
    int taken;
    int waited;

    use_fetch = 1'b1;
    allow_arrivals(1 + reading_sweeps);
    fetch_hold = 1'b1;
    pulse_front_start();
    wait_arrived();
    for (int sweep = 0; sweep < reading_sweeps; sweep++) begin
      fetch_sweep();
      wait_arrived();
    end

    start_fetch_front();
    taken = 0;
    waited = 0;
    while (taken < stop_takes && waited < TIMEOUT) begin
      if (fetch_take) begin
        taken++;
      end
      if (taken < stop_takes) begin
        @(negedge clk);
        waited++;
      end
    end
    if (waited == TIMEOUT) begin
      fail("the fetch made no take after the front start");
    end
    @(posedge clk);
    #1;
    if (u_fetch.need != 3'b000) begin
      cover_pending_take++;
    end
    fetch_hold = 1'b1;
    stop_solve(1 + reading_sweeps, 1'b0);
    fetch_hold = 1'b0;
    cycles(4);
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

    // Plain traffic
    apply_reset(4);
    cycles(20);
    run_solve(3, 0, 1'b0, 2, 1'b0);
    run_solve(2, 0, 1'b0, 3, 1'b1, 1'b0);
    run_solve(3, 0, 1'b1, 2, 1'b0);

    // Bursts from every side and greedy takes
    for (int side = 0; side < 4; side++) begin
      arrive_percent[side] = 100;
    end
    take_percent = 100;
    send_percent = 100;
    credit_delay_max = 2;
    run_solve(2, 0, 1'b0, 2, 1'b1);
    run_solve(3, 300, 1'b0, 2, 1'b0);

    // Slow and random
    for (int side = 0; side < 4; side++) begin
      arrive_percent[side] = $urandom_range(10, 90);
    end
    take_percent = 40;
    send_percent = 20;
    credit_delay_max = 40;
    run_solve(2, 200, 1'b1, 3, 1'b1);
    run_solve(3, 0, 1'b0, 2, 1'b0);

    // West and east links lost in mid-traffic
    arrive_percent = '{60, 60, 60, 60};
    take_percent = 50;
    losses_running = 1;
    fork
      link_loss(0, 150, 30, SWEEP[0] * 2);
    join_none
    run_solve(2, 100, 1'b0, 2, 1'b0, 1'b0);
    run_solve(2, 0, 1'b0, 2, 1'b0);
    losses_running = 2;
    fork
      link_loss(1, 60, 12, SWEEP[1] * 2);
      link_loss(0, 90, 50, 0);
    join_none
    run_solve(2, 0, 1'b0, 2, 1'b0);
    arrive_allowed[0] = arrive_sent[0] + SWEEP[0] * 2;
    early_added[0] = SWEEP[0] * 2;
    run_solve(2, 0, 1'b0, 2, 1'b0);

    // Boundaries changed between solves
    boundary = 4'b1000;
    cycles(5);
    run_solve(2, 0, 1'b0, 2, 1'b0);
    boundary = 4'b0101;
    arrive_sent[3] = 0;
    arrive_allowed[3] = 0;
    early_added[3] = 0;
    arrive_stream[3]++;
    cycles(5);
    run_solve(3, 0, 1'b1, 2, 1'b0);
    boundary = 4'b0000;
    for (int side = 0; side < 4; side++) begin
      arrive_sent[side] = 0;
      arrive_allowed[side] = 0;
      early_added[side] = 0;
      arrive_stream[side]++;
    end
    cycles(5);
    run_solve(2, 0, 1'b0, 2, 1'b0);

    // Reset in mid-traffic
    take_free = 1'b1;
    for (int side = 0; side < 4; side++) begin
      arrive_allowed[side] = 1000000;
    end
    cycles(300);
    for (int side = 0; side < 4; side++) begin
      cover_reset_traffic += expect_ring[side].size() + expect_edge[side].size();
    end
    take_free = 1'b0;
    apply_reset(5);
    boundary = 4'b1000;
    cycles(3);
    run_solve(3, 0, 1'b0, 2, 1'b1);
    run_solve(2, 0, 1'b1, 2, 1'b0);

    // Stops right after a front start, with and without fetch takes pending
    fetch_solve(1, 2);
    fetch_solve(1, 1);
    fetch_solve(2, 3);
    use_fetch = 1'b0;
    fetch_hold = 1'b1;

    cycles(20);
    $display("tb_cgt_halo: %0d points checked", checks);
    $display("cover: four arrivals %0d, fresh takes %0d, ring full %0d %0d %0d %0d",
             cover_four_arrivals, cover_fresh_take, cover_ring_full[0], cover_ring_full[1],
             cover_ring_full[2], cover_ring_full[3]);
    $display("cover: link losses %0d, owed still arriving %0d, next solve kept %0d, discards %0d",
             cover_link_down, cover_owed_arriving, cover_next_kept, cover_discards);
    $display("cover: reset in traffic %0d, zero reads %0d, write and read on one word %0d",
             cover_reset_traffic, cover_boundary_reads, cover_collisions);
    $display("cover: stops with a fetch take pending %0d", cover_pending_take);
    if (cover_four_arrivals == 0 || cover_fresh_take == 0 || cover_link_down == 0
        || cover_owed_arriving == 0 || cover_next_kept == 0 || cover_reset_traffic == 0
        || cover_boundary_reads == 0 || cover_collisions == 0 || cover_pending_take == 0
        || cover_ring_full[0] == 0 || cover_ring_full[1] == 0
        || cover_ring_full[2] == 0 || cover_ring_full[3] == 0) begin
      fail("a required case was not reached");
    end
    if (errors != 0) begin
      $display("tb_cgt_halo: FAIL, %0d errors", errors);
      $fatal(1);
    end
    $display("tb_cgt_halo: PASS");
    $finish;
  end

endmodule
