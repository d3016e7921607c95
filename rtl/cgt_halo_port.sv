// -----------------------------------------------------------------------------
// cgt_halo_port.sv
// One side of the halo: edge, credits, queues, ring
// -----------------------------------------------------------------------------

module cgt_halo_port #(
  parameter int RING_POINTS  = 40,
  parameter int SWEEP_POINTS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        side_off,
  output logic        edge_tx_valid,
  output logic [31:0] edge_tx_data,
  input  logic        edge_tx_credit,
  input  logic        edge_rx_valid,
  input  logic [31:0] edge_rx_data,
  output logic        edge_rx_credit,
  input  logic        send_valid,
  input  logic [31:0] send_data,
  output logic        send_ready,
  output logic        ring_avail,
  output logic        ring_zero,
  output logic [5:0]  ring_head,
  input  logic        ring_take,
  output logic        ring_clear,
  output logic        write_request,
  output logic [5:0]  write_slot,
  output logic [31:0] write_point,
  input  logic        write_grant,
  input  logic        write_landed,
  input  logic        front_start,
  input  logic        drain,
  output logic        drained
);

  localparam int COUNT_WIDTH = $clog2(RING_POINTS + 1);
  localparam int SLOT_WIDTH  = $clog2(RING_POINTS);
  localparam int TAKEN_WIDTH = $clog2(SWEEP_POINTS);
  localparam int START_DELAY = 8;

  localparam logic [COUNT_WIDTH-1:0] RING_SIZE  = COUNT_WIDTH'(RING_POINTS);
  localparam logic [COUNT_WIDTH-1:0] SWEEP_SIZE = COUNT_WIDTH'(SWEEP_POINTS);
  localparam logic [SLOT_WIDTH-1:0]  LAST_SLOT  = SLOT_WIDTH'(RING_POINTS - 1);
  localparam logic [TAKEN_WIDTH-1:0] LAST_TAKEN = TAKEN_WIDTH'(SWEEP_POINTS - 1);

  // ===========================================================================
  // Side state and start delay
  // ===========================================================================

  logic       off;
  logic [3:0] start_count;
  logic       granting;

  // A side counts as off until its first cycle out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      off         <= 1'b1;
      start_count <= '0;
    end else begin
      off <= side_off;
      if (off) begin
        start_count <= '0;
      end else if (start_count != 4'(START_DELAY)) begin
        start_count <= start_count + 4'd1;
      end
    end
  end

  assign granting = !off && start_count == 4'(START_DELAY);

  // ===========================================================================
  // Send queue
  // ===========================================================================

  logic [31:0]            send_entry [2];
  logic [1:0]             send_count;
  logic                   send_head;
  logic                   send_push;
  logic                   send_pop;
  logic                   credit_in;
  logic [COUNT_WIDTH-1:0] send_credits;
  logic                   muted;

  assign send_ready = off || muted || send_count != 2'd2;
  assign send_push  = send_valid && !off && !muted && send_count != 2'd2;
  assign send_pop   = !off && send_count != 2'd0 && (send_credits != '0 || credit_in);

  always_ff @(posedge clk) begin
    if (!rst_n || off) begin
      send_count <= '0;
      send_head  <= 1'b0;
    end else begin
      send_count <= send_count + {1'b0, send_push} - {1'b0, send_pop};
      if (send_pop) begin
        send_head <= !send_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_push) begin
      send_entry[send_head ^ send_count[0]] <= send_data;
    end
  end

  // ===========================================================================
  // Sender credits
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= edge_tx_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || off) begin
      send_credits <= '0;
    end else begin
      send_credits <= send_credits + COUNT_WIDTH'(credit_in) - COUNT_WIDTH'(send_pop);
    end
  end

  // ===========================================================================
  // Transmit edge flops
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      edge_tx_valid <= 1'b0;
    end else begin
      edge_tx_valid <= send_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (send_pop) begin
      edge_tx_data <= send_entry[send_head];
    end
  end

  // ===========================================================================
  // Receive edge flops and arrival queue
  // ===========================================================================

  logic        arrive_valid;
  logic [31:0] arrive_data;
  logic [31:0] arrive_entry [2];
  logic [1:0]  arrive_count;
  logic        arrive_head;
  logic        arrive_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= edge_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrive_data <= edge_rx_data;
  end

  assign arrive_push = arrive_valid && !off;

  always_ff @(posedge clk) begin
    if (!rst_n || off) begin
      arrive_count <= '0;
      arrive_head  <= 1'b0;
    end else begin
      arrive_count <= arrive_count + {1'b0, arrive_push} - {1'b0, write_grant};
      if (write_grant) begin
        arrive_head <= !arrive_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_push) begin
      arrive_entry[arrive_head ^ arrive_count[0]] <= arrive_data;
    end
  end

  assign write_request = !off && arrive_count != 2'd0;
  assign write_point   = arrive_entry[arrive_head];

  // ===========================================================================
  // Ring pointers
  // ===========================================================================

  logic [SLOT_WIDTH-1:0]  write_pointer;
  logic [SLOT_WIDTH-1:0]  read_pointer;
  logic [COUNT_WIDTH-1:0] ring_count;
  logic [COUNT_WIDTH-1:0] discard_count;
  logic                   take_pop;
  logic                   discard_pop;
  logic                   ring_pop;

  assign take_pop    = ring_take && !off && !muted && ring_count != '0;
  assign discard_pop = discard_count != '0 && ring_count != '0;
  assign ring_pop    = take_pop || discard_pop;

  always_ff @(posedge clk) begin
    if (!rst_n || off) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      ring_count    <= '0;
    end else begin
      if (write_grant) begin
        write_pointer <= write_pointer == LAST_SLOT ? '0 : write_pointer + 1'b1;
      end
      if (ring_pop) begin
        read_pointer <= read_pointer == LAST_SLOT ? '0 : read_pointer + 1'b1;
      end
      ring_count <= ring_count + COUNT_WIDTH'(write_landed) - COUNT_WIDTH'(ring_pop);
    end
  end

  assign write_slot = 6'(write_pointer);
  assign ring_head  = 6'(read_pointer);
  assign ring_zero  = off || muted;
  assign ring_clear = off;

  // Points still to be discarded are hidden from the stencil
  assign ring_avail = off || muted || (ring_count != '0 && discard_count == '0);

  // ===========================================================================
  // Receiver credits
  // ===========================================================================

  // A credit is granted only while fewer than two credits wait for their point
  // to reach the SRAM. The arrival queue then never overflows when all four
  // sides deliver together into the one write port.
  logic [COUNT_WIDTH-1:0] grant_left;
  logic [1:0]             reserved;
  logic                   grant_now;

  assign grant_now = granting && grant_left != '0 && (reserved != 2'd2 || write_grant);

  always_ff @(posedge clk) begin
    if (!rst_n || !granting) begin
      grant_left <= RING_SIZE;
      reserved   <= '0;
    end else begin
      grant_left <= grant_left - COUNT_WIDTH'(grant_now) + COUNT_WIDTH'(ring_pop);
      reserved   <= reserved + {1'b0, grant_now} - {1'b0, write_grant};
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      edge_rx_credit <= 1'b0;
    end else begin
      edge_rx_credit <= grant_now;
    end
  end

  // ===========================================================================
  // Owed points at a stop
  // ===========================================================================

  logic [TAKEN_WIDTH-1:0] taken_count;
  logic                   solve_active;
  logic                   lost;
  logic [COUNT_WIDTH-1:0] owed;

  always_ff @(posedge clk) begin
    if (!rst_n || off || drain) begin
      taken_count <= '0;
    end else if (front_start) begin
      taken_count <= TAKEN_WIDTH'(take_pop);
    end else if (take_pop) begin
      taken_count <= taken_count == LAST_TAKEN ? '0 : taken_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || drain) begin
      solve_active <= 1'b0;
    end else if (front_start) begin
      solve_active <= 1'b1;
    end
  end

  // A side that was off at any time in a solve reads +0 and drops its sends
  // until the solve is drained, and is owed nothing. Its partner has been
  // reset and keeps only what belongs to the next solve.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost <= 1'b0;
    end else if (off) begin
      lost <= 1'b1;
    end else if (front_start && !solve_active) begin
      lost <= 1'b0;
    end
  end

  assign muted = lost && solve_active;

  assign owed = (drain && solve_active && !lost) ? SWEEP_SIZE - COUNT_WIDTH'(taken_count) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n || off) begin
      discard_count <= '0;
    end else begin
      discard_count <= discard_count + owed - COUNT_WIDTH'(discard_pop);
    end
  end

  assign drained = discard_count == '0 && send_count == 2'd0 && !edge_tx_valid;

endmodule
