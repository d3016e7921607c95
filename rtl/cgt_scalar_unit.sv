// -----------------------------------------------------------------------------
// cgt_scalar_unit.sv
// CG scalars a and b and the stop test
// -----------------------------------------------------------------------------

module cgt_scalar_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        solve_start,
  input  logic        sums_valid,
  input  logic [31:0] sums_g,
  input  logic [31:0] sums_d,
  input  logic [31:0] tol,
  input  logic        at_limit,
  output logic        decision_valid,
  output logic [1:0]  decision,
  output logic [31:0] alpha,
  output logic [31:0] beta
);

  localparam logic [31:0] FLOAT_ONE  = 32'h3f80_0000;
  localparam logic [31:0] FLOAT_ZERO = 32'h0000_0000;

  localparam logic [1:0] DECISION_CONTINUE  = 2'd0;
  localparam logic [1:0] DECISION_CONVERGED = 2'd1;
  localparam logic [1:0] DECISION_LIMIT     = 2'd2;
  localparam logic [1:0] DECISION_BREAKDOWN = 2'd3;

  // The FMA registers its operands and its result, so a dependent operation
  // can issue 7 cycles after the one it depends on.
  localparam logic [2:0] RESULT_WAIT = 3'd7;

  localparam logic [5:0] PC_FIRST       = 6'd0;
  localparam logic [5:0] PC_NEXT        = 6'd8;
  localparam logic [5:0] PC_RECIPROCALS = 6'd24;

  // ===========================================================================
  // Microcode
  // ===========================================================================

  typedef enum logic [3:0] {
    G_CURRENT,
    D_CURRENT,
    G_PREVIOUS,
    ALPHA,
    RECIP_G,
    RECIP_A,
    SCRATCH_0,
    SCRATCH_1,
    RESULT,
    SEED,
    ONE,
    ZERO
  } operand_t;

  typedef enum logic [2:0] {
    NO_SEED,
    SEED_OF_D,
    SEED_OF_G_PREVIOUS,
    SEED_OF_ALPHA,
    SEED_OF_RESULT
  } seed_source_t;

  typedef enum logic [2:0] {
    KEEP,
    TO_SCRATCH_0,
    TO_SCRATCH_1,
    TO_BETA,
    TO_RECIP_G
  } save_t;

  typedef enum logic [1:0] {
    ISSUE,
    FINISH_FIRST,
    FINISH_NEXT,
    FINISH_RECIPROCALS
  } action_t;

  typedef struct packed {
    action_t      action;
    operand_t     a;
    logic         negate_a;
    operand_t     b;
    operand_t     c;
    logic         negate_c;
    seed_source_t seed_of;
    save_t        save;
  } micro_t;

  logic [5:0] pc;
  micro_t     micro;

  // Each row issues fma(a, b, c) and saves the result of the row before it.
  // A row that reads SEED also saves the seed in scratch 1.
  always_comb begin
    case (pc)
      //                 action              a           -a    b          c          -c    seed of             save
      // Sweep 0: a = div(g, recip(d), d)
      6'd0:    micro = '{ISSUE,              D_CURRENT,  1'b1, SEED,      ONE,       1'b0, SEED_OF_D,          KEEP};
      6'd1:    micro = '{ISSUE,              SCRATCH_1,  1'b0, RESULT,    SCRATCH_1, 1'b0, NO_SEED,            KEEP};
      6'd2:    micro = '{ISSUE,              D_CURRENT,  1'b1, RESULT,    ONE,       1'b0, NO_SEED,            TO_SCRATCH_1};
      6'd3:    micro = '{ISSUE,              SCRATCH_1,  1'b0, RESULT,    SCRATCH_1, 1'b0, NO_SEED,            KEEP};
      6'd4:    micro = '{ISSUE,              G_CURRENT,  1'b0, RESULT,    ZERO,      1'b1, NO_SEED,            TO_SCRATCH_1};
      6'd5:    micro = '{ISSUE,              D_CURRENT,  1'b1, RESULT,    G_CURRENT, 1'b0, NO_SEED,            TO_SCRATCH_0};
      6'd6:    micro = '{ISSUE,              RESULT,     1'b0, SCRATCH_1, SCRATCH_0, 1'b0, NO_SEED,            KEEP};
      6'd7:    micro = '{FINISH_FIRST,       ZERO,       1'b0, ZERO,      ZERO,      1'b0, NO_SEED,            KEEP};

      // Later sweeps: b, then t = div(b g, recip(a'), a'), den = d - t
      6'd8:    micro = '{ISSUE,              G_CURRENT,  1'b0, RECIP_G,   ZERO,      1'b1, NO_SEED,            KEEP};
      6'd9:    micro = '{ISSUE,              G_PREVIOUS, 1'b1, RESULT,    G_CURRENT, 1'b0, NO_SEED,            TO_SCRATCH_0};
      6'd10:   micro = '{ISSUE,              RESULT,     1'b0, RECIP_G,   SCRATCH_0, 1'b0, NO_SEED,            KEEP};
      6'd11:   micro = '{ISSUE,              RESULT,     1'b0, G_CURRENT, ZERO,      1'b1, NO_SEED,            TO_BETA};
      6'd12:   micro = '{ISSUE,              RESULT,     1'b0, RECIP_A,   ZERO,      1'b1, NO_SEED,            TO_SCRATCH_0};
      6'd13:   micro = '{ISSUE,              ALPHA,      1'b1, RESULT,    SCRATCH_0, 1'b0, NO_SEED,            TO_SCRATCH_1};
      6'd14:   micro = '{ISSUE,              RESULT,     1'b0, RECIP_A,   SCRATCH_1, 1'b0, NO_SEED,            KEEP};
      6'd15:   micro = '{ISSUE,              D_CURRENT,  1'b0, ONE,       RESULT,    1'b1, NO_SEED,            KEEP};

      // Later sweeps: a = div(g, recip(den), den)
      6'd16:   micro = '{ISSUE,              RESULT,     1'b1, SEED,      ONE,       1'b0, SEED_OF_RESULT,     TO_SCRATCH_0};
      6'd17:   micro = '{ISSUE,              SCRATCH_1,  1'b0, RESULT,    SCRATCH_1, 1'b0, NO_SEED,            KEEP};
      6'd18:   micro = '{ISSUE,              SCRATCH_0,  1'b1, RESULT,    ONE,       1'b0, NO_SEED,            TO_SCRATCH_1};
      6'd19:   micro = '{ISSUE,              SCRATCH_1,  1'b0, RESULT,    SCRATCH_1, 1'b0, NO_SEED,            KEEP};
      6'd20:   micro = '{ISSUE,              G_CURRENT,  1'b0, RESULT,    ZERO,      1'b1, NO_SEED,            TO_SCRATCH_1};
      6'd21:   micro = '{ISSUE,              SCRATCH_0,  1'b1, RESULT,    G_CURRENT, 1'b0, NO_SEED,            TO_SCRATCH_0};
      6'd22:   micro = '{ISSUE,              RESULT,     1'b0, SCRATCH_1, SCRATCH_0, 1'b0, NO_SEED,            KEEP};
      6'd23:   micro = '{FINISH_NEXT,        ZERO,       1'b0, ZERO,      ZERO,      1'b0, NO_SEED,            KEEP};

      // After a continue: recip(g) and recip(a) for the next sweep
      6'd24:   micro = '{ISSUE,              G_PREVIOUS, 1'b1, SEED,      ONE,       1'b0, SEED_OF_G_PREVIOUS, KEEP};
      6'd25:   micro = '{ISSUE,              SCRATCH_1,  1'b0, RESULT,    SCRATCH_1, 1'b0, NO_SEED,            KEEP};
      6'd26:   micro = '{ISSUE,              G_PREVIOUS, 1'b1, RESULT,    ONE,       1'b0, NO_SEED,            TO_SCRATCH_1};
      6'd27:   micro = '{ISSUE,              SCRATCH_1,  1'b0, RESULT,    SCRATCH_1, 1'b0, NO_SEED,            KEEP};
      6'd28:   micro = '{ISSUE,              ALPHA,      1'b1, SEED,      ONE,       1'b0, SEED_OF_ALPHA,      TO_RECIP_G};
      6'd29:   micro = '{ISSUE,              SCRATCH_1,  1'b0, RESULT,    SCRATCH_1, 1'b0, NO_SEED,            KEEP};
      6'd30:   micro = '{ISSUE,              ALPHA,      1'b1, RESULT,    ONE,       1'b0, NO_SEED,            TO_SCRATCH_1};
      6'd31:   micro = '{ISSUE,              SCRATCH_1,  1'b0, RESULT,    SCRATCH_1, 1'b0, NO_SEED,            KEEP};
      6'd32:   micro = '{FINISH_RECIPROCALS, ZERO,       1'b0, ZERO,      ZERO,      1'b0, NO_SEED,            KEEP};

      default: micro = '{FINISH_RECIPROCALS, ZERO,       1'b0, ZERO,      ZERO,      1'b0, NO_SEED,            KEEP};
    endcase
  end

  // ===========================================================================
  // Sequencing
  // ===========================================================================

  logic       running;
  logic       deciding;
  logic       first_sweep;
  logic       pending;
  logic       launch;
  logic       check;
  logic [2:0] countdown;
  logic       accept;
  logic       start_direct;
  logic       result_due;
  logic       slot;
  logic       issue;

  // Sums are taken while idle or during the reciprocals of the next sweep,
  // never while a decision is being computed.
  assign accept       = sums_valid & ~solve_start & ~(running & deciding);
  assign start_direct = accept & ~running & ~first_sweep;
  assign result_due   = countdown == 3'd1;
  assign slot         = start_direct | launch | result_due;
  assign issue        = slot & (micro.action == ISSUE);

  // ===========================================================================
  // Captured sums
  // ===========================================================================

  logic [31:0] g_current;
  logic [31:0] d_current;
  logic [31:0] tol_current;
  logic        limit_reached;

  // TOL is taken with the sums to keep the comparison off the input ports
  always_ff @(posedge clk) begin
    if (accept) begin
      g_current     <= sums_g;
      d_current     <= sums_d;
      tol_current   <= tol;
      limit_reached <= at_limit;
    end
  end

  // ===========================================================================
  // Stop test
  // ===========================================================================

  logic g_zero;
  logic tol_zero;
  logic g_nan;
  logic tol_nan;
  logic at_or_below;
  logic converged;
  logic stop;

  // The comparison takes subnormals at their value, unlike the arithmetic,
  // which flushes them. Only the zeros compare equal across signs.
  assign g_zero   = g_current[30:0] == 31'd0;
  assign tol_zero = tol_current[30:0] == 31'd0;
  assign g_nan    = (g_current[30:23] == 8'hff) & (g_current[22:0] != 23'd0);
  assign tol_nan  = (tol_current[30:23] == 8'hff) & (tol_current[22:0] != 23'd0);

  always_comb begin
    if (g_zero && tol_zero) begin
      at_or_below = 1'b1;
    end else if (g_current[31] != tol_current[31]) begin
      at_or_below = g_current[31];
    end else if (g_current[31]) begin
      at_or_below = g_current[30:0] >= tol_current[30:0];
    end else begin
      at_or_below = g_current[30:0] <= tol_current[30:0];
    end
  end

  assign converged = ~g_nan & ~tol_nan & at_or_below;
  assign stop      = check & (converged | limit_reached);

  // ===========================================================================
  // Operand select
  // ===========================================================================

  logic [31:0] g_previous;
  logic [31:0] recip_g;
  logic [31:0] recip_a;
  logic [31:0] scratch_0;
  logic [31:0] scratch_1;
  logic [31:0] fma_result;
  logic        fma_nonfinite;
  logic [31:0] g_operand;
  logic [31:0] seed_input;
  logic [31:0] seed;
  logic [31:0] fma_a;
  logic [31:0] fma_b;
  logic [31:0] fma_c;

  // The first operation of a later sweep issues in the cycle of sums_valid
  assign g_operand = start_direct ? sums_g : g_current;

  always_comb begin
    case (micro.seed_of)
      SEED_OF_D:          seed_input = d_current;
      SEED_OF_G_PREVIOUS: seed_input = g_previous;
      SEED_OF_ALPHA:      seed_input = alpha;
      default:            seed_input = fma_result;
    endcase
  end

  cgt_recip_seed u_recip_seed (
    .value (seed_input),
    .seed  (seed)
  );

  logic [31:0] operand_a;
  logic [31:0] operand_c;

  always_comb begin
    case (micro.a)
      G_CURRENT:  operand_a = g_operand;
      D_CURRENT:  operand_a = d_current;
      G_PREVIOUS: operand_a = g_previous;
      ALPHA:      operand_a = alpha;
      SCRATCH_0:  operand_a = scratch_0;
      SCRATCH_1:  operand_a = scratch_1;
      RESULT:     operand_a = fma_result;
      default:    operand_a = FLOAT_ZERO;
    endcase
  end

  always_comb begin
    case (micro.b)
      G_CURRENT:  fma_b = g_operand;
      RECIP_G:    fma_b = recip_g;
      RECIP_A:    fma_b = recip_a;
      SCRATCH_1:  fma_b = scratch_1;
      RESULT:     fma_b = fma_result;
      SEED:       fma_b = seed;
      ONE:        fma_b = FLOAT_ONE;
      default:    fma_b = FLOAT_ZERO;
    endcase
  end

  always_comb begin
    case (micro.c)
      G_CURRENT:  operand_c = g_operand;
      SCRATCH_0:  operand_c = scratch_0;
      SCRATCH_1:  operand_c = scratch_1;
      RESULT:     operand_c = fma_result;
      ONE:        operand_c = FLOAT_ONE;
      default:    operand_c = FLOAT_ZERO;
    endcase
  end

  assign fma_a = operand_a ^ {micro.negate_a, 31'd0};
  assign fma_c = operand_c ^ {micro.negate_c, 31'd0};

  // ===========================================================================
  // FMA
  // ===========================================================================

  /* verilator lint_off PINCONNECTEMPTY */
  // One operation is waited for at a time, so the tag is not needed
  cgt_fma #(
    .TAG_WIDTH (1)
  ) u_fma (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (issue),
    .in_a          (fma_a),
    .in_b          (fma_b),
    .in_c          (fma_c),
    .in_tag        (1'b0),
    .out_valid     (),
    .out_result    (fma_result),
    .out_nonfinite (fma_nonfinite),
    .out_tag       ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ===========================================================================
  // Working registers
  // ===========================================================================

  logic finish_decision;
  logic finish_reciprocals;
  logic continue_solve;
  logic breakdown;

  assign finish_decision    = slot & ((micro.action == FINISH_FIRST) | (micro.action == FINISH_NEXT));
  assign finish_reciprocals = slot & (micro.action == FINISH_RECIPROCALS);
  assign breakdown          = fma_nonfinite | ((micro.action == FINISH_NEXT) & (beta[30:23] == 8'hff));
  assign continue_solve     = finish_decision & ~breakdown;

  always_ff @(posedge clk) begin
    if (slot && micro.save == TO_SCRATCH_0) begin
      scratch_0 <= fma_result;
    end

    if (slot && micro.b == SEED) begin
      scratch_1 <= seed;
    end else if (slot && micro.save == TO_SCRATCH_1) begin
      scratch_1 <= fma_result;
    end

    if (slot && micro.save == TO_RECIP_G) begin
      recip_g <= fma_result;
    end

    if (finish_reciprocals) begin
      recip_a <= fma_result;
    end

    if (continue_solve) begin
      g_previous <= g_current;
    end
  end

  // ===========================================================================
  // Control and result registers
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running        <= 1'b0;
      deciding       <= 1'b0;
      first_sweep    <= 1'b1;
      pending        <= 1'b0;
      launch         <= 1'b0;
      check          <= 1'b0;
      countdown      <= 3'd0;
      pc             <= PC_FIRST;
      decision_valid <= 1'b0;
      decision       <= DECISION_CONTINUE;
      alpha          <= FLOAT_ZERO;
      beta           <= FLOAT_ZERO;
    end else if (solve_start) begin
      running        <= 1'b0;
      deciding       <= 1'b0;
      first_sweep    <= 1'b1;
      pending        <= 1'b0;
      launch         <= 1'b0;
      check          <= 1'b0;
      countdown      <= 3'd0;
      pc             <= PC_FIRST;
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= 1'b0;
      launch         <= 1'b0;
      check          <= 1'b0;

      // New sums
      if (accept && !running) begin
        running  <= 1'b1;
        deciding <= 1'b1;
        check    <= 1'b1;
        launch   <= first_sweep;
      end
      if (accept && running) begin
        pending <= 1'b1;
      end

      // Microcode step
      if (slot) begin
        pc <= pc + 6'd1;
      end
      if (issue) begin
        countdown <= RESULT_WAIT;
      end else if (countdown != 3'd0) begin
        countdown <= countdown - 3'd1;
      end
      if (slot && micro.save == TO_BETA) begin
        beta <= fma_result;
      end

      // End of a decision
      if (finish_decision) begin
        decision_valid <= 1'b1;
        alpha          <= fma_result;
        if (micro.action == FINISH_FIRST) begin
          beta <= FLOAT_ZERO;
        end
        if (breakdown) begin
          decision    <= DECISION_BREAKDOWN;
          running     <= 1'b0;
          deciding    <= 1'b0;
          first_sweep <= 1'b1;
          pc          <= PC_FIRST;
        end else begin
          decision    <= DECISION_CONTINUE;
          deciding    <= 1'b0;
          first_sweep <= 1'b0;
          launch      <= 1'b1;
          pc          <= PC_RECIPROCALS;
        end
      end

      // End of the reciprocals, with sums waiting or idle
      if (finish_reciprocals) begin
        pc <= PC_NEXT;
        if (pending || accept) begin
          pending  <= 1'b0;
          deciding <= 1'b1;
          check    <= 1'b1;
          launch   <= 1'b1;
        end else begin
          running <= 1'b0;
        end
      end

      // Converged or limit, ahead of any result
      if (stop) begin
        decision_valid <= 1'b1;
        decision       <= converged ? DECISION_CONVERGED : DECISION_LIMIT;
        running        <= 1'b0;
        deciding       <= 1'b0;
        first_sweep    <= 1'b1;
        launch         <= 1'b0;
        countdown      <= 3'd0;
        pc             <= PC_FIRST;
      end
    end
  end

endmodule
