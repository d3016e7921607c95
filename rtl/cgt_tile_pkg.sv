// -----------------------------------------------------------------------------
// cgt_tile_pkg.sv
// Tile sweep codes and slot schedules
// -----------------------------------------------------------------------------

package cgt_tile_pkg;

  // ===========================================================================
  // Sweep kinds and planes
  // ===========================================================================

  localparam logic [1:0] KIND_HALO     = 2'd0;
  localparam logic [1:0] KIND_RESIDUAL = 2'd1;
  localparam logic [1:0] KIND_INIT     = 2'd2;
  localparam logic [1:0] KIND_ITERATE  = 2'd3;

  localparam int PLANES  = 6;
  localparam int PLANE_X = 0;
  localparam int PLANE_R = 1;
  localparam int PLANE_P = 2;
  localparam int PLANE_W = 3;
  localparam int PLANE_S = 4;
  localparam int PLANE_Z = 5;

  localparam int WORDS     = 256;
  localparam int ROW_WORDS = 8;

  // ===========================================================================
  // Operations
  // ===========================================================================

  // FMA operations of a point, named after the plane or lane they produce
  localparam int UPDATE_OPS = 8;
  localparam int OP_S = 0;
  localparam int OP_Z = 1;
  localparam int OP_P = 2;
  localparam int OP_R = 3;
  localparam int OP_W = 4;
  localparam int OP_X = 5;
  localparam int OP_G = 6;
  localparam int OP_D = 7;

  localparam int ADD_T1      = 0;
  localparam int ADD_T2      = 1;
  localparam int ADD_T3      = 2;
  localparam int ADD_Q       = 3;
  localparam int ADD_MERGE_G = 4;
  localparam int ADD_MERGE_D = 5;

  // An FMA tag holds the op and point, an adder tag also the queue slot
  localparam int FMA_TAG_WIDTH = 4;
  localparam int ADD_TAG_WIDTH = 7;

  // ===========================================================================
  // Sizes
  // ===========================================================================

  localparam int QUEUE_DEPTH    = 5;
  localparam int SLOT_WIDTH     = 3;
  localparam int FRONT_STAGES   = 2;
  localparam int SEND_DEPTH     = 8;

  // Cycles from the admission of a word to its first stencil slot
  localparam int FRONT_LEAD = 3;

  // Two points share a word, so every schedule repeats once a word
  function automatic int word_period(int pipes);
    if (pipes == 1) begin
      return 16;
    end else if (pipes == 2) begin
      return 8;
    end
    return 7;
  endfunction

  function automatic int stencil_adders(int pipes);
    return pipes == 3 ? 2 : 1;
  endfunction

  function automatic int plane_of_op(int op);
    case (op)
      OP_S:    return PLANE_S;
      OP_Z:    return PLANE_Z;
      OP_P:    return PLANE_P;
      OP_R:    return PLANE_R;
      OP_W:    return PLANE_W;
      default: return PLANE_X;
    endcase
  endfunction

  // ===========================================================================
  // FMA slot schedule
  // ===========================================================================

  // Issue cycle of an operation counted from the first cycle of its word.
  // A result feeds an operation exactly 7 cycles later from the pipe output,
  // or 8 or more cycles later from its result register.
  function automatic int update_offset(int pipes, int op, int point);
    int even_offset;
    int odd_shift;
    even_offset = 0;
    odd_shift   = pipes == 2 ? 0 : 1;
    if (pipes == 1) begin
      case (op)
        OP_S:    even_offset = 0;
        OP_Z:    even_offset = 2;
        OP_P:    even_offset = 4;
        OP_R:    even_offset = 8;
        OP_W:    even_offset = 10;
        OP_X:    even_offset = 12;
        OP_G:    even_offset = 22;
        default: even_offset = 30;
      endcase
    end else if (pipes == 2) begin
      case (op)
        OP_S:    even_offset = 0;
        OP_Z:    even_offset = 1;
        OP_P:    even_offset = 2;
        OP_R:    even_offset = 7;
        OP_W:    even_offset = 11;
        OP_X:    even_offset = 13;
        OP_G:    even_offset = 14;
        default: even_offset = 20;
      endcase
    end else begin
      case (op)
        OP_S:    even_offset = 0;
        OP_Z:    even_offset = 2;
        OP_P:    even_offset = 4;
        OP_R:    even_offset = 7;
        OP_W:    even_offset = 9;
        OP_X:    even_offset = 11;
        OP_G:    even_offset = 14;
        default: even_offset = 16;
      endcase
    end
    return even_offset + point * odd_shift;
  endfunction

  function automatic int update_pipe(int pipes, int op, int point);
    if (pipes == 1) begin
      return 0;
    end else if (pipes == 2) begin
      return point;
    end
    if (op == OP_G || op == OP_D) begin
      return 2;
    end
    return (op == OP_R || op == OP_W || op == OP_X) ? 1 : 0;
  endfunction

  function automatic int update_last_offset(int pipes);
    return update_offset(pipes, OP_D, 1);
  endfunction

  function automatic bit update_forwarded(int pipes, int consumer, int producer);
    return update_offset(pipes, consumer, 0) - update_offset(pipes, producer, 0) == 7;
  endfunction

  function automatic int update_stage(int pipes, int op);
    return update_offset(pipes, op, 1) / word_period(pipes);
  endfunction

  // Access cycle of the read of the next word, counted from the first cycle
  // of the current word. The value lands two cycles later, after the last use
  // of the current word and before the first use of the next.
  function automatic int read_offset(int plane);
    case (plane)
      PLANE_S: return 4;
      PLANE_Z: return 5;
      PLANE_P: return 6;
      PLANE_R: return 8;
      default: return 12;
    endcase
  endfunction

  // ===========================================================================
  // Stencil slot schedule
  // ===========================================================================

  // t3 takes t2 from the adder output and t1 from its hold register, and q
  // takes t3 from the adder output
  function automatic int stencil_offset(int pipes, int op, int point);
    if (pipes == 3) begin
      case (op)
        ADD_T1:  return 0;
        ADD_T2:  return 1;
        ADD_T3:  return 6;
        default: return 11;
      endcase
    end
    case (op)
      ADD_T1:  return point == 0 ? 0 : 4;
      ADD_T2:  return point == 0 ? 1 : 5;
      ADD_T3:  return point == 0 ? 6 : 10;
      default: return point == 0 ? 11 : 15;
    endcase
  endfunction

  function automatic int stencil_adder(int pipes, int point);
    return pipes == 3 ? point : 0;
  endfunction

  // ===========================================================================
  // Binary32 helpers
  // ===========================================================================

  localparam logic [31:0] FP_ONE        = 32'h3f80_0000;
  localparam logic [31:0] FP_MINUS_ONE  = 32'hbf80_0000;
  localparam logic [31:0] FP_MINUS_ZERO = 32'h8000_0000;

  // 4c raises the exponent by 2. A zero or subnormal stays, as the adder
  // flushes it, and a magnitude of 2^126 or more becomes infinite
  function automatic logic [31:0] times_four(logic [31:0] value);
    logic [7:0] exponent;
    exponent = value[30:23];
    if (exponent == 8'd0 || exponent == 8'd255) begin
      return value;
    end else if (exponent >= 8'd253) begin
      return {value[31], 8'hff, 23'd0};
    end
    return {value[31], exponent + 8'd2, value[22:0]};
  endfunction

endpackage
