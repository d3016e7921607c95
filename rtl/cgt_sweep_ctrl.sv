// -----------------------------------------------------------------------------
// cgt_sweep_ctrl.sv
// Sweep order, kinds, slot schedule and stalls
// -----------------------------------------------------------------------------

module cgt_sweep_ctrl
  import cgt_tile_pkg::*;
#(
  parameter int FMA_PIPES = 2
) (
  input  logic                                      clk,
  input  logic                                      rst_n,

  // Port registers
  input  logic                                      start,
  input  logic [1:0]                                start_kind,
  input  logic                                      start_halo_plane,
  input  logic                                      stop,
  input  logic                                      scalar_load,
  output logic                                      busy,
  output logic                                      sweep_done,
  output logic                                      drained,
  output logic                                      nonfinite,
  output logic [15:0]                               sweep_cycles,

  // Sweep state for the datapath
  output logic [1:0]                                kind,
  output logic [1:0]                                stencil_plane,

  // Plane requests
  output logic [PLANES-1:0]                         plane_access,
  output logic [PLANES-1:0]                         plane_write,
  output logic [PLANES-1:0][7:0]                    plane_address,

  // Line buffer and halo
  output logic                                      shift,
  output logic                                      fetch_start,
  output logic [7:0]                                fetch_word,
  output logic                                      fetch_hold,
  output logic                                      fetch_advance,
  input  logic                                      fetch_ready,
  output logic                                      front_start,
  output logic                                      drain,
  input  logic                                      halo_drained,

  // Stencil
  output logic [stencil_adders(FMA_PIPES)-1:0]      add_valid,
  output logic [stencil_adders(FMA_PIPES)-1:0][2:0] add_op,
  output logic [stencil_adders(FMA_PIPES)-1:0]      add_point,
  output logic [stencil_adders(FMA_PIPES)-1:0][2:0] add_slot,
  output logic                                      row_first,
  output logic                                      row_last,
  output logic                                      column_first,
  output logic                                      column_last,
  output logic                                      capture,
  output logic [SLOT_WIDTH-1:0]                     capture_slot,
  output logic                                      capture_done,
  output logic [SLOT_WIDTH-1:0]                     head_slot,
  input  logic [QUEUE_DEPTH-1:0]                    slot_complete,
  input  logic                                      head_nonfinite,
  input  logic                                      merge_nonfinite,
  input  logic                                      psum_ready,

  // Update
  output logic [FMA_PIPES-1:0]                      fma_valid,
  output logic [FMA_PIPES-1:0][2:0]                 fma_op,
  output logic [FMA_PIPES-1:0]                      fma_point,
  output logic                                      fma_clock_enable,
  input  logic [FMA_PIPES-1:0]                      fma_nonfinite,
  output logic                                      hold_load,
  output logic                                      halo_push,
  output logic                                      dot_clear,
  input  logic [PLANES-1:0]                         result_complete,

  // Sends
  output logic [7:0]                                send_word,
  input  logic                                      send_space,
  output logic                                      send_reserve,
  output logic                                      send_clear,
  input  logic                                      send_empty
);

  localparam int PERIOD       = word_period(FMA_PIPES);
  localparam int ADDERS       = stencil_adders(FMA_PIPES);
  localparam int PHASE_WIDTH  = $clog2(PERIOD);
  localparam int FRONT_USED   = stencil_offset(FMA_PIPES, ADD_Q, 1) / PERIOD + 1;
  localparam int UPDATE_LAST  = update_last_offset(FMA_PIPES);
  localparam int UPDATE_USED  = UPDATE_LAST / PERIOD + 1;

  // Cycles from the end of a word's last stage until its last result is in
  // its register and the FMA valid pipe is empty
  localparam int RESULT_TAIL  = UPDATE_LAST + 8 - UPDATE_USED * PERIOD;
  localparam int DRAIN_SETTLE = 31;

  localparam logic [PHASE_WIDTH-1:0] LAST_PHASE  = PHASE_WIDTH'(PERIOD - 1);
  localparam logic [PHASE_WIDTH-1:0] ADMIT_PHASE = PHASE_WIDTH'(PERIOD - FRONT_LEAD);

  // ===========================================================================
  // Sweep state
  // ===========================================================================

  logic       active;
  logic       draining;
  logic       halo_plane;
  logic       begin_sweep;
  logic       begin_fetch;
  logic       reads_halo;
  logic       has_sums;
  logic       accept_start;
  logic       finish;
  logic       drain_done;
  logic [4:0] settle;

  assign busy         = active | draining;
  assign accept_start = start && !busy;
  assign reads_halo   = kind != KIND_HALO;
  assign has_sums     = kind == KIND_INIT || kind == KIND_ITERATE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      draining    <= 1'b0;
      kind        <= KIND_HALO;
      halo_plane  <= 1'b0;
      begin_sweep <= 1'b0;
      begin_fetch <= 1'b0;
    end else begin
      begin_sweep <= accept_start;
      begin_fetch <= begin_sweep && kind != KIND_HALO;
      if (accept_start) begin
        active     <= 1'b1;
        kind       <= start_kind;
        halo_plane <= start_halo_plane;
      end else if (finish || drain_done) begin
        active <= 1'b0;
      end
      if (stop) begin
        draining <= 1'b1;
      end else if (drain_done) begin
        draining <= 1'b0;
      end
    end
  end

  always_comb begin
    unique case (kind)
      KIND_ITERATE:  stencil_plane = 2'(PLANE_W);
      KIND_RESIDUAL: stencil_plane = 2'(PLANE_X);
      KIND_INIT:     stencil_plane = 2'(PLANE_R);
      default:       stencil_plane = halo_plane ? 2'(PLANE_R) : 2'(PLANE_X);
    endcase
  end

  assign front_start = begin_sweep;
  assign dot_clear   = begin_sweep;
  assign send_clear  = begin_sweep;

  // ===========================================================================
  // Read front
  // ===========================================================================

  // Step s reads word s of the stencil plane into the line buffer. Steps 0 to
  // 7 fill the row ahead, and step s from 8 on also admits word s - 8.

  logic       front_on;
  logic [8:0] step;
  logic       step_is_word;
  logic       step_go;
  logic       step_reads;
  logic [7:0] admit_word;
  logic       prefetch_armed;
  logic       halo_ok;
  logic       front_aligned;
  logic [2:0] queue_count;
  logic [2:0] alloc_slot;

  logic       step_valid [2];
  logic       step_word_valid [2];
  logic [7:0] step_word [2];
  logic [2:0] step_slot [2];

  logic [FRONT_STAGES-1:0]   front_valid;
  logic [FRONT_STAGES-1:0]   front_valid_next;
  logic [2:0]                front_slot_next [FRONT_STAGES];
  logic [PHASE_WIDTH-1:0]    front_phase_next;
  logic [7:0]                front_word;
  logic [2:0]                front_slot [FRONT_STAGES];
  logic [PHASE_WIDTH-1:0]    front_phase;
  logic                      front_enter;
  logic                      front_advance;

  assign step_is_word  = step >= 9'd8;
  assign admit_word    = 8'(step - 9'd8);
  assign step_reads    = step < 9'(WORDS);
  assign halo_ok       = !reads_halo || (prefetch_armed && fetch_ready);

  // A word enters on the phase grid of the words before it, or at once when
  // the front holds none
  assign front_aligned = |front_valid ? front_phase == ADMIT_PHASE
                                      : !step_word_valid[0] && !step_word_valid[1];

  assign step_go = front_on && !draining && !stop
                && (!step_is_word
                    || (queue_count < 3'(QUEUE_DEPTH) && halo_ok && front_aligned
                        && !step_word_valid[0] && !step_word_valid[1]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_on        <= 1'b0;
      step            <= 9'd0;
      step_valid      <= '{2{1'b0}};
      step_word_valid <= '{2{1'b0}};
    end else begin
      if (begin_sweep) begin
        front_on <= 1'b1;
        step     <= 9'd0;
      end else if (step_go) begin
        step     <= step + 9'd1;
        front_on <= step != 9'(WORDS + ROW_WORDS - 1);
      end else if (drain_done) begin
        front_on <= 1'b0;
      end
      step_valid[0]      <= step_go;
      step_valid[1]      <= step_valid[0];
      step_word_valid[0] <= step_go && step_is_word;
      step_word_valid[1] <= step_word_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    step_word[0] <= admit_word;
    step_word[1] <= step_word[0];
    step_slot[0] <= alloc_slot;
    step_slot[1] <= step_slot[0];
  end

  // The chain shifts on the edge that brings the read word into the plane's
  // read register, two cycles after the request
  assign shift         = step_valid[1];
  assign fetch_advance = step_word_valid[1];
  assign front_enter   = step_word_valid[1];

  // Halo prefetch, one word ahead of the admitted word. A take in the cycle
  // of the stop still precedes the drain pulse, so the hold can be a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_hold <= 1'b1;
    end else begin
      fetch_hold <= stop || (draining && !drain_done)
                 || (accept_start ? start_kind == KIND_HALO : !reads_halo);
    end
  end

  assign fetch_start = begin_fetch
                    || (step_go && step_is_word && reads_halo && admit_word != 8'(WORDS - 1));
  assign fetch_word  = begin_fetch ? 8'd0 : admit_word + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_armed <= 1'b0;
    end else if (fetch_start) begin
      prefetch_armed <= 1'b1;
    end else if (step_go && step_is_word) begin
      prefetch_armed <= 1'b0;
    end
  end

  // Stencil stages of the front
  assign front_advance = |front_valid ? front_phase == LAST_PHASE : 1'b1;

  always_comb begin
    front_valid_next = front_valid;
    front_slot_next  = front_slot;
    if (front_advance) begin
      front_valid_next   = {front_valid[FRONT_STAGES-2:0], front_enter};
      front_slot_next[0] = step_slot[1];
      for (int stage = 1; stage < FRONT_STAGES; stage++) begin
        front_slot_next[stage] = front_slot[stage-1];
      end
    end
    if (front_enter || front_phase == LAST_PHASE) begin
      front_phase_next = '0;
    end else begin
      front_phase_next = front_phase + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_valid <= '0;
      front_phase <= '0;
    end else begin
      front_valid <= front_valid_next;
      front_phase <= front_phase_next;
    end
  end

  always_ff @(posedge clk) begin
    front_slot <= front_slot_next;
    if (front_advance) begin
      front_word <= step_word[1];
    end
  end

  // Position of the word in its first stage, for the halo selects
  assign row_first    = front_word[7:3] == 5'd0;
  assign row_last     = front_word[7:3] == 5'd31;
  assign column_first = front_word[2:0] == 3'd0;
  assign column_last  = front_word[2:0] == 3'd7;

  // The center word goes into the queue on the first cycle of the word
  assign capture      = front_valid[0] && front_phase == '0;
  assign capture_slot = front_slot[0];
  assign capture_done = kind == KIND_HALO;

  // ===========================================================================
  // Stencil slot schedule
  // ===========================================================================

  logic       merge_g;
  logic       merge_d;
  logic       last_popped;
  logic [5:0] since_last;

  // Operations are decoded a cycle ahead from the next front state, so the
  // operand selects start at flops
  logic [ADDERS-1:0]      add_valid_next;
  logic [ADDERS-1:0][2:0] add_op_next;
  logic [ADDERS-1:0]      add_point_next;
  logic [ADDERS-1:0][2:0] add_slot_next;

  always_comb begin
    add_valid_next = '0;
    add_op_next    = '0;
    add_point_next = '0;
    add_slot_next  = '0;
    if (kind != KIND_HALO) begin
      for (int op = ADD_T1; op <= ADD_Q; op++) begin
        for (int point = 0; point < 2; point++) begin
          for (int stage = 0; stage < FRONT_USED; stage++) begin
            if (stencil_offset(FMA_PIPES, op, point) / PERIOD == stage
                && front_valid_next[stage]
                && front_phase_next
                   == PHASE_WIDTH'(stencil_offset(FMA_PIPES, op, point) % PERIOD)) begin
              add_valid_next[stencil_adder(FMA_PIPES, point)] = 1'b1;
              add_op_next[stencil_adder(FMA_PIPES, point)]    = 3'(op);
              add_point_next[stencil_adder(FMA_PIPES, point)] = 1'(point);
              add_slot_next[stencil_adder(FMA_PIPES, point)]  = front_slot_next[stage];
            end
          end
        end
      end
    end
    // The front has finished the sweep before the lanes merge
    if (merge_g || merge_d) begin
      add_valid_next[0] = 1'b1;
      add_op_next[0]    = merge_g ? 3'(ADD_MERGE_G) : 3'(ADD_MERGE_D);
      add_point_next[0] = 1'b0;
      add_slot_next[0]  = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= '0;
    end else begin
      add_valid <= add_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    add_op    <= add_op_next;
    add_point <= add_point_next;
    add_slot  <= add_slot_next;
  end

  // ===========================================================================
  // Queue of finished words
  // ===========================================================================

  logic       pop;
  logic       pop_complete;
  logic       retire;
  logic [2:0] pop_slot;
  logic [8:0] captured;
  logic [8:0] update_word;

  function automatic logic [2:0] next_slot(logic [2:0] slot);
    return slot == 3'(QUEUE_DEPTH - 1) ? 3'd0 : slot + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || begin_sweep) begin
      queue_count <= 3'd0;
      alloc_slot  <= 3'd0;
      pop_slot    <= 3'd0;
      captured    <= 9'd0;
    end else begin
      queue_count <= queue_count + {2'd0, step_go && step_is_word} - {2'd0, retire};
      if (step_go && step_is_word) begin
        alloc_slot <= next_slot(alloc_slot);
      end
      if (pop) begin
        pop_slot <= next_slot(pop_slot);
      end
      if (capture) begin
        captured <= captured + 9'd1;
      end
    end
  end

  // ===========================================================================
  // Update stages
  // ===========================================================================

  logic [UPDATE_USED-1:0] update_valid;
  logic [UPDATE_USED-1:0] update_valid_next;
  logic [PHASE_WIDTH-1:0] update_phase_next;
  logic [7:0]             update_stage_word [UPDATE_USED];
  logic [2:0]             update_stage_slot [UPDATE_USED];
  logic [PHASE_WIDTH-1:0] update_phase;
  logic                   update_advance;
  logic                   update_idle;
  logic                   scalars_loaded;
  logic                   scalars_ok;
  logic                   word_start;
  logic                   first_pop;
  logic [4:0]             tail;
  logic                   results_in;

  assign update_idle    = !(|update_valid);
  assign update_advance = update_idle || update_phase == LAST_PHASE;
  assign scalars_ok     = kind != KIND_ITERATE || scalars_loaded || !first_pop;
  assign send_word      = update_word[7:0];

  // The first ITERATE word waits for the scalars and then issues within two
  // cycles of the scalar register write
  always_comb begin
    pop_complete = 1'b0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (pop_slot == 3'(slot)) begin
        pop_complete = slot_complete[slot];
      end
    end
  end

  assign pop = active && !begin_sweep && !draining && !stop
            && update_word < 9'(WORDS) && captured > update_word
            && pop_complete && scalars_ok && send_space && update_advance;

  assign send_reserve = pop;
  assign retire       = update_valid[0] && update_phase == LAST_PHASE;
  assign hold_load    = retire;
  assign head_slot    = update_stage_slot[0];
  assign word_start   = update_valid[0] && update_phase == '0;
  assign halo_push    = kind == KIND_HALO && word_start;

  assign update_valid_next = update_advance ? {update_valid[UPDATE_USED-2:0], pop} : update_valid;
  assign update_phase_next = update_advance ? '0 : update_phase + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= '0;
      update_phase <= '0;
      update_word  <= 9'd0;
      first_pop    <= 1'b1;
    end else begin
      update_valid <= update_valid_next;
      update_phase <= update_phase_next;
      if (begin_sweep) begin
        update_word <= 9'd0;
        first_pop   <= 1'b1;
      end else if (pop) begin
        update_word <= update_word + 9'd1;
        first_pop   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update_advance) begin
      update_stage_word[0] <= update_word[7:0];
      update_stage_slot[0] <= pop_slot;
      for (int stage = 1; stage < UPDATE_USED; stage++) begin
        update_stage_word[stage] <= update_stage_word[stage-1];
        update_stage_slot[stage] <= update_stage_slot[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scalars_loaded <= 1'b0;
    end else if (scalar_load) begin
      scalars_loaded <= 1'b1;
    end else if ((pop && first_pop && kind == KIND_ITERATE) || drain_done
                 || (accept_start && start_kind == KIND_HALO)) begin
      scalars_loaded <= 1'b0;
    end
  end

  // Cycles since the last word left its last stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 5'd31;
    end else if (!update_idle) begin
      tail <= 5'd0;
    end else if (tail != 5'd31) begin
      tail <= tail + 5'd1;
    end
  end

  assign results_in = update_idle && tail >= 5'(RESULT_TAIL);

  // The pipes run from the cycle of the first issue until their valid bits
  // have left, and during reset so that those bits clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fma_clock_enable <= 1'b1;
    end else begin
      fma_clock_enable <= pop || !update_idle || !results_in;
    end
  end

  // ===========================================================================
  // FMA slot schedule
  // ===========================================================================

  function automatic logic op_enabled(logic [1:0] sweep_kind, int op);
    unique case (sweep_kind)
      KIND_ITERATE:  return 1'b1;
      KIND_INIT:     return op != OP_X;
      KIND_RESIDUAL: return op == OP_R;
      default:       return 1'b0;
    endcase
  endfunction

  // Decoded a cycle ahead, as for the stencil
  logic [FMA_PIPES-1:0]      fma_valid_next;
  logic [FMA_PIPES-1:0][2:0] fma_op_next;
  logic [FMA_PIPES-1:0]      fma_point_next;

  always_comb begin
    fma_valid_next = '0;
    fma_op_next    = '0;
    fma_point_next = '0;
    for (int op = 0; op < UPDATE_OPS; op++) begin
      for (int point = 0; point < 2; point++) begin
        for (int stage = 0; stage < UPDATE_USED; stage++) begin
          if (update_offset(FMA_PIPES, op, point) / PERIOD == stage
              && update_valid_next[stage] && op_enabled(kind, op)
              && update_phase_next
                 == PHASE_WIDTH'(update_offset(FMA_PIPES, op, point) % PERIOD)) begin
            fma_valid_next[update_pipe(FMA_PIPES, op, point)] = 1'b1;
            fma_op_next[update_pipe(FMA_PIPES, op, point)]    = 3'(op);
            fma_point_next[update_pipe(FMA_PIPES, op, point)] = 1'(point);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fma_valid <= '0;
    end else begin
      fma_valid <= fma_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    fma_op    <= fma_op_next;
    fma_point <= fma_point_next;
  end

  // ===========================================================================
  // Plane requests
  // ===========================================================================

  // Every plane is read once and written once for each word. The stencil
  // plane is read by the front, the others for the next word at fixed cycles
  // of the current word, and a write waits a cycle when it meets a read.

  function automatic logic update_reads(logic [1:0] sweep_kind, int plane);
    if (sweep_kind == KIND_ITERATE) begin
      return plane != PLANE_W;
    end
    return sweep_kind == KIND_RESIDUAL && plane == PLANE_R;
  endfunction

  function automatic logic update_writes(logic [1:0] sweep_kind, int plane);
    unique case (sweep_kind)
      KIND_ITERATE:  return 1'b1;
      KIND_INIT:     return plane != PLANE_X && plane != PLANE_R;
      KIND_RESIDUAL: return plane == PLANE_R;
      default:       return 1'b0;
    endcase
  endfunction

  logic [PLANES-1:0]      write_pending;
  logic [PLANES-1:0][7:0] write_address;
  logic [PLANES-1:0]      front_read;
  logic [PLANES-1:0]      next_read;
  logic [PLANES-1:0][7:0] next_read_address;
  logic [PLANES-1:0]      write_go;

  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      int trigger;
      trigger                  = read_offset(plane) - 1;
      front_read[plane]        = step_go && step_reads && stencil_plane == 2'(plane)
                              && plane != PLANE_P && plane != PLANE_S && plane != PLANE_Z;
      next_read[plane]         = 1'b0;
      next_read_address[plane] = 8'd0;
      if (update_reads(kind, plane)) begin
        if (begin_sweep) begin
          next_read[plane] = 1'b1;
        end else if (update_valid[trigger / PERIOD]
                     && update_phase == PHASE_WIDTH'(trigger % PERIOD)
                     && update_stage_word[trigger / PERIOD] != 8'(WORDS - 1)) begin
          next_read[plane]         = 1'b1;
          next_read_address[plane] = update_stage_word[trigger / PERIOD] + 8'd1;
        end
      end
      write_go[plane] = write_pending[plane] && !front_read[plane] && !next_read[plane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_access  <= '0;
      plane_write   <= '0;
      write_pending <= '0;
    end else begin
      for (int plane = 0; plane < PLANES; plane++) begin
        plane_access[plane] <= front_read[plane] || next_read[plane] || write_go[plane];
        plane_write[plane]  <= write_go[plane];
        if (result_complete[plane] && update_writes(kind, plane)) begin
          write_pending[plane] <= 1'b1;
        end else if (write_go[plane]) begin
          write_pending[plane] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int plane = 0; plane < PLANES; plane++) begin
      if (begin_sweep) begin
        write_address[plane] <= 8'd0;
      end else if (write_go[plane]) begin
        write_address[plane] <= write_address[plane] + 8'd1;
      end
      if (front_read[plane]) begin
        plane_address[plane] <= step[7:0];
      end else if (next_read[plane]) begin
        plane_address[plane] <= next_read_address[plane];
      end else begin
        plane_address[plane] <= write_address[plane];
      end
    end
  end

  // ===========================================================================
  // End of the sweep
  // ===========================================================================

  logic psum_done;
  logic words_done;

  assign words_done = update_word == 9'(WORDS) && results_in && write_pending == '0;

  // Each sum merges on the first adder in the cycle its last lane result
  // reaches the lane register, counted from the last word's first cycle
  localparam int G_READY = update_offset(FMA_PIPES, OP_G, 1) + 8;
  localparam int D_READY = update_offset(FMA_PIPES, OP_D, 1) + 8;

  assign merge_g = has_sums && last_popped && !draining && since_last == 6'(G_READY - 1);
  assign merge_d = has_sums && last_popped && !draining && since_last == 6'(D_READY - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_popped <= 1'b0;
      since_last  <= 6'd0;
      psum_done   <= 1'b0;
    end else begin
      if (begin_sweep) begin
        last_popped <= 1'b0;
      end else if (pop && update_word == 9'(WORDS - 1)) begin
        last_popped <= 1'b1;
      end
      if (pop) begin
        since_last <= 6'd0;
      end else if (since_last != 6'd63) begin
        since_last <= since_last + 6'd1;
      end
      if (begin_sweep) begin
        psum_done <= 1'b0;
      end else if (psum_ready) begin
        psum_done <= 1'b1;
      end
    end
  end

  assign finish = active && !draining && words_done && send_empty
               && (!has_sums || psum_done) && !begin_sweep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= finish;
    end
  end

  // ===========================================================================
  // Stop and drain
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain  <= 1'b0;
      settle <= 5'd0;
    end else begin
      drain <= stop;
      if (stop) begin
        settle <= 5'd0;
      end else if (settle != 5'(DRAIN_SETTLE)) begin
        settle <= settle + 5'd1;
      end
    end
  end

  // Words already in the update finish, and the front and queue are dropped
  assign drain_done = draining && settle == 5'(DRAIN_SETTLE) && results_in
                   && write_pending == '0 && send_empty && halo_drained;

  assign drained = !busy && halo_drained && send_empty;

  // ===========================================================================
  // Status
  // ===========================================================================

  logic [15:0] cycle_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonfinite <= 1'b0;
    end else if (accept_start && start_kind == KIND_HALO) begin
      nonfinite <= 1'b0;
    end else if (|fma_nonfinite || merge_nonfinite || (word_start && head_nonfinite)) begin
      nonfinite <= 1'b1;
    end
  end

  // Sweep time from the first update issue to the last plus one word period
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count  <= 16'd0;
      sweep_cycles <= 16'd0;
    end else begin
      if (pop && first_pop) begin
        cycle_count <= 16'd0;
      end else if (cycle_count != 16'hffff) begin
        cycle_count <= cycle_count + 16'd1;
      end
      if (pop && kind == KIND_ITERATE && update_word == 9'(WORDS - 1)) begin
        if (cycle_count > 16'hffff - 16'(PERIOD + 1)) begin
          sweep_cycles <= 16'hffff;
        end else begin
          sweep_cycles <= cycle_count + 16'(PERIOD + 1);
        end
      end
    end
  end

endmodule
