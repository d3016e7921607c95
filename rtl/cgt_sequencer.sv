// -----------------------------------------------------------------------------
// cgt_sequencer.sv
// Solve sequence, commands, outcome and performance counters
// -----------------------------------------------------------------------------

module cgt_sequencer (
  input  logic         clk,
  input  logic         rst_n,

  // commands and configuration
  input  logic         cmd_valid,
  input  logic         cmd_start,
  input  logic         cmd_load,
  input  logic         cmd_unload,
  input  logic [2:0]   xfer_plane,
  input  logic         ctrl_x0_zero,
  input  logic         ctrl_loopback,
  input  logic         ctrl_west_boundary,
  input  logic         ctrl_east_boundary,
  input  logic [31:0]  tol,
  input  logic [15:0]  max_iter,

  // transfers
  output logic         load_start,
  output logic         unload_start,
  input  logic         xfer_busy,

  // tiles, tile t in bit t
  output logic         tile_start,
  output logic [1:0]   tile_kind,
  output logic         tile_halo_plane,
  output logic         tile_stop,
  output logic         boundary_west,
  output logic         boundary_east,
  input  logic [7:0]   tile_sweep_done,
  input  logic [7:0]   tile_busy,
  input  logic [7:0]   tile_drained,
  input  logic [7:0]   tile_nonfinite,
  input  logic [127:0] tile_sweep_cycles,

  // cluster links, bit 0 west and bit 1 east
  input  logic [1:0]   link_down,
  input  logic [1:0]   partner_up,
  input  logic [1:0]   link_idle,

  // collector and reduction link
  output logic         collector_clear,
  input  logic         collector_captured,
  input  logic         collector_valid,
  input  logic [63:0]  collector_sums,
  input  logic         collector_idle,
  input  logic         reduction_valid,
  input  logic [63:0]  reduction_sums,

  // scalar unit
  output logic         solve_start,
  output logic         sums_valid,
  output logic [31:0]  result_g,
  output logic [31:0]  result_d,
  output logic [31:0]  tol_captured,
  output logic         at_limit,
  input  logic         decision_valid,
  input  logic [1:0]   decision,
  output logic         scalar_valid,

  // status
  output logic         solve_busy,
  output logic         start_pending,
  output logic         status_clear,
  output logic [6:0]   status_set,
  output logic [15:0]  iter,
  output logic [15:0]  perf_sweep,
  output logic [15:0]  perf_reduction,
  output logic [15:0]  perf_iteration
);

  localparam logic [1:0] KIND_HALO     = 2'd0;
  localparam logic [1:0] KIND_RESIDUAL = 2'd1;
  localparam logic [1:0] KIND_INIT     = 2'd2;
  localparam logic [1:0] KIND_ITERATE  = 2'd3;

  localparam logic [1:0] DECISION_CONTINUE  = 2'd0;
  localparam logic [1:0] DECISION_CONVERGED = 2'd1;
  localparam logic [1:0] DECISION_LIMIT     = 2'd2;
  localparam logic [1:0] DECISION_BREAKDOWN = 2'd3;

  // Outcome bits, in the order of STATUS bits 9 to 12
  localparam logic [3:0] OUTCOME_CONVERGED = 4'b0001;
  localparam logic [3:0] OUTCOME_LIMIT     = 4'b0010;
  localparam logic [3:0] OUTCOME_BREAKDOWN = 4'b0100;
  localparam logic [3:0] OUTCOME_LINK_LOST = 4'b1000;

  // A tile shows its drain within this many cycles of ctrl_stop leaving here
  localparam logic [3:0] DRAIN_SETTLE = 4'd15;

  localparam logic [15:0] COUNT_LIMIT = 16'hffff;

  typedef enum logic [1:0] {
    IDLE,
    SWEEP,
    GAP,
    DRAIN
  } state_t;

  state_t state;

  assign solve_busy = state != IDLE;

  // ===========================================================================
  // Commands
  // ===========================================================================

  logic transfer_active;
  logic transfer_request;
  logic transfer_ok;
  logic start_request;
  logic start_ok;
  logic link_missing;
  logic begin_solve;
  logic begin_run;
  logic command_refused;

  assign transfer_active  = xfer_busy | load_start | unload_start;
  assign transfer_request = cmd_valid & (cmd_load | cmd_unload);
  assign transfer_ok      = transfer_request & (cmd_load ^ cmd_unload) & !solve_busy & !start_pending
                          & !transfer_active & (xfer_plane < 3'd6);
  assign start_request    = cmd_valid & cmd_start;
  assign start_ok         = start_request & !solve_busy & !start_pending;
  assign command_refused  = (transfer_request & !transfer_ok) | (start_request & !start_ok);

  // A start waits for a transfer that runs or that the same write begins
  assign begin_solve  = (start_ok & !transfer_ok & !transfer_active) | (start_pending & !transfer_active);
  assign link_missing = (!ctrl_west_boundary & !partner_up[0]) | (!ctrl_east_boundary & !partner_up[1]);
  assign begin_run    = begin_solve & !link_missing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_start    <= 1'b0;
      unload_start  <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      load_start   <= transfer_ok & cmd_load;
      unload_start <= transfer_ok & cmd_unload;
      if (start_ok && (transfer_ok || transfer_active)) begin
        start_pending <= 1'b1;
      end else if (begin_solve) begin
        start_pending <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Configuration of the solve
  // ===========================================================================

  // Loaded from the registers while idle and held through a solve
  logic        x0_zero;
  logic        loopback;
  logic [15:0] max_iter_captured;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundary_west <= 1'b1;
      boundary_east <= 1'b1;
    end else if (state == IDLE) begin
      boundary_west <= ctrl_west_boundary;
      boundary_east <= ctrl_east_boundary;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      x0_zero           <= ctrl_x0_zero;
      loopback          <= ctrl_loopback;
      tol_captured      <= tol;
      max_iter_captured <= max_iter;
    end
  end

  // ===========================================================================
  // Sweep sequence
  // ===========================================================================

  logic [7:0] done_flags;
  logic       all_done;
  logic       link_lost;
  logic       link_lost_now;
  logic [3:0] outcome;
  logic [3:0] settle;
  logic       drain_ready;
  logic       sums_ready;
  logic       sums_given;
  logic       reply_awaited;
  logic       decided;
  logic       continue_solve;

  assign all_done       = (state == SWEEP) & (&done_flags);
  assign link_lost_now  = link_lost | (|link_down);
  assign decided        = (state == GAP) & decision_valid & sums_given;
  assign continue_solve = decided & (decision == DECISION_CONTINUE) & !link_lost_now;

  // Scalars leave the scalar unit's result registers in this cycle
  assign scalar_valid = continue_solve;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      tile_start      <= 1'b0;
      tile_kind       <= KIND_HALO;
      tile_halo_plane <= 1'b0;
      tile_stop       <= 1'b0;
      solve_start     <= 1'b0;
      collector_clear <= 1'b0;
      done_flags      <= 8'd0;
      link_lost       <= 1'b0;
      outcome         <= 4'd0;
      settle          <= 4'd0;
      iter            <= 16'd0;
    end else begin
      tile_start      <= 1'b0;
      tile_stop       <= 1'b0;
      solve_start     <= 1'b0;
      collector_clear <= 1'b0;
      done_flags      <= done_flags | tile_sweep_done;

      if (state == SWEEP || state == GAP) begin
        link_lost <= link_lost_now;
      end

      case (state)
        IDLE: begin
          if (begin_solve) begin
            iter <= 16'd0;
          end
          if (begin_run) begin
            state           <= SWEEP;
            tile_start      <= 1'b1;
            tile_kind       <= KIND_HALO;
            tile_halo_plane <= ctrl_x0_zero;
            solve_start     <= 1'b1;
            collector_clear <= 1'b1;
            done_flags      <= 8'd0;
            link_lost       <= 1'b0;
          end
        end

        SWEEP: begin
          if (all_done) begin
            done_flags <= 8'd0;
            if (tile_kind == KIND_ITERATE) begin
              iter <= iter + 16'd1;
            end
            if ((tile_kind == KIND_HALO || tile_kind == KIND_RESIDUAL) && link_lost_now) begin
              state     <= DRAIN;
              tile_stop <= 1'b1;
              outcome   <= OUTCOME_LINK_LOST;
              settle    <= 4'd0;
            end else if (tile_kind == KIND_HALO) begin
              tile_start <= 1'b1;
              tile_kind  <= x0_zero ? KIND_INIT : KIND_RESIDUAL;
            end else if (tile_kind == KIND_RESIDUAL) begin
              tile_start <= 1'b1;
              tile_kind  <= KIND_INIT;
            end else begin
              // The next front runs during the gap, unless a link is gone
              state      <= GAP;
              tile_start <= !link_lost_now;
              tile_kind  <= KIND_ITERATE;
            end
          end
        end

        GAP: begin
          if (decided) begin
            if (continue_solve) begin
              state <= SWEEP;
            end else begin
              state     <= DRAIN;
              tile_stop <= 1'b1;
              settle    <= 4'd0;
              if (link_lost_now) begin
                outcome <= OUTCOME_LINK_LOST;
              end else if (decision == DECISION_CONVERGED) begin
                outcome <= OUTCOME_CONVERGED;
              end else if (decision == DECISION_LIMIT) begin
                outcome <= OUTCOME_LIMIT;
              end else begin
                outcome <= OUTCOME_BREAKDOWN;
              end
            end
          end
        end

        DRAIN: begin
          if (settle != DRAIN_SETTLE) begin
            settle <= settle + 4'd1;
          end else if (drain_ready) begin
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_ready <= 1'b0;
    end else begin
      drain_ready <= (&(tile_drained & ~tile_busy)) & (&link_idle) & collector_idle;
    end
  end

  // ===========================================================================
  // Sums to the scalar unit
  // ===========================================================================

  logic        collecting;
  logic        arriving;
  logic [63:0] arriving_sums;
  logic        give_now;

  // In LOOPBACK the cluster sums stand for the global sums
  assign collecting    = (state == SWEEP) | (state == GAP);
  assign arriving      = collecting & ((loopback & collector_valid) | (reply_awaited & reduction_valid));
  assign arriving_sums = loopback ? collector_sums : reduction_sums;
  assign give_now      = (state == GAP) & !sums_given & (arriving | sums_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sums_ready    <= 1'b0;
      sums_given    <= 1'b0;
      reply_awaited <= 1'b0;
      sums_valid    <= 1'b0;
      at_limit      <= 1'b0;
      result_g      <= 32'd0;
      result_d      <= 32'd0;
    end else if (begin_run) begin
      sums_ready    <= 1'b0;
      sums_given    <= 1'b0;
      reply_awaited <= 1'b0;
      sums_valid    <= 1'b0;
    end else begin
      if (collecting && !loopback && collector_valid) begin
        reply_awaited <= 1'b1;
      end else if (arriving) begin
        reply_awaited <= 1'b0;
      end

      if (arriving) begin
        result_g <= arriving_sums[31:0];
        result_d <= arriving_sums[63:32];
      end

      // Sums that arrive before the sweep is seen done wait in the registers
      sums_valid <= give_now;
      if (give_now) begin
        sums_ready <= 1'b0;
        sums_given <= 1'b1;
        at_limit   <= iter == max_iter_captured;
      end else if (arriving) begin
        sums_ready <= 1'b1;
      end

      if (decided) begin
        sums_given <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Status
  // ===========================================================================

  logic sums_nonfinite;
  logic finished;

  assign sums_nonfinite = (result_g[30:23] == 8'hff) | (result_d[30:23] == 8'hff);
  assign finished       = (state == DRAIN) & (settle == DRAIN_SETTLE) & drain_ready;

  // Bit order: DONE, CONVERGED, LIMIT, BREAKDOWN, LINK_LOST, NONFINITE, CMD_ERROR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_clear <= 1'b0;
      status_set   <= 7'd0;
    end else begin
      status_clear  <= begin_solve;
      status_set[0] <= finished | (begin_solve & link_missing);
      status_set[1] <= finished & outcome[0];
      status_set[2] <= finished & outcome[1];
      status_set[3] <= finished & outcome[2];
      status_set[4] <= (finished & outcome[3]) | (begin_solve & link_missing);
      status_set[5] <= ((all_done | finished) & (|tile_nonfinite))
                     | (sums_valid & sums_nonfinite)
                     | (decided & (decision == DECISION_BREAKDOWN));
      status_set[6] <= command_refused;
    end
  end

  // ===========================================================================
  // Performance counters
  // ===========================================================================

  // The collector captures the last psum 3 cycles after the tile's psum
  // register, and the scalar registers load 3 cycles after scalar_valid is
  // seen here. Loading 7 one cycle after the capture makes the count in the
  // cycle of scalar_valid equal to that whole span.
  logic [15:0] reduction_count;
  logic [15:0] iteration_count;
  logic        broadcast_seen;
  logic        scan_active;
  logic [2:0]  scan_index;
  logic [15:0] scan_cycles;

  assign scan_cycles = tile_sweep_cycles[16*scan_index +: 16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduction_count <= 16'd0;
      iteration_count <= 16'd0;
    end else begin
      if (collector_captured) begin
        reduction_count <= 16'd7;
      end else if (reduction_count != COUNT_LIMIT) begin
        reduction_count <= reduction_count + 16'd1;
      end
      if (scalar_valid) begin
        iteration_count <= 16'd1;
      end else if (iteration_count != COUNT_LIMIT) begin
        iteration_count <= iteration_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_seen <= 1'b0;
      scan_active    <= 1'b0;
      scan_index     <= 3'd0;
      perf_sweep     <= 16'd0;
      perf_reduction <= 16'd0;
      perf_iteration <= 16'd0;
    end else if (begin_solve) begin
      broadcast_seen <= 1'b0;
      scan_active    <= 1'b0;
      perf_sweep     <= 16'd0;
      perf_reduction <= 16'd0;
      perf_iteration <= 16'd0;
    end else begin
      if (scalar_valid) begin
        broadcast_seen <= 1'b1;
        if (reduction_count > perf_reduction) begin
          perf_reduction <= reduction_count;
        end
        if (broadcast_seen && iteration_count > perf_iteration) begin
          perf_iteration <= iteration_count;
        end
      end

      // Worst tile sweep time, one tile a cycle after an ITERATE sweep
      if (all_done && tile_kind == KIND_ITERATE) begin
        scan_active <= 1'b1;
        scan_index  <= 3'd0;
      end else if (scan_active) begin
        if (scan_cycles > perf_sweep) begin
          perf_sweep <= scan_cycles;
        end
        scan_index <= scan_index + 3'd1;
        if (scan_index == 3'd7) begin
          scan_active <= 1'b0;
        end
      end
    end
  end

endmodule
