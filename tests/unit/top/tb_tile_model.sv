// -----------------------------------------------------------------------------
// tb_tile_model.sv
// Behavioural tile at its port registers, for spine tests
// -----------------------------------------------------------------------------

module tb_tile_model #(
  parameter int TILE = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  // plane port
  input  logic        plane_valid,
  input  logic        plane_we,
  input  logic [2:0]  plane_sel,
  input  logic [7:0]  plane_addr,
  input  logic [63:0] plane_wdata,
  output logic        plane_rvalid,
  output logic [63:0] plane_rdata,

  // control
  input  logic        ctrl_start,
  input  logic [1:0]  ctrl_kind,
  input  logic        ctrl_stop,
  output logic        ctrl_busy,
  output logic        ctrl_sweep_done,
  output logic        ctrl_drained,
  output logic        ctrl_nonfinite,
  output logic [15:0] ctrl_sweep_cycles,
  input  logic        scalar_valid,
  input  logic [31:0] scalar_alpha,
  input  logic [31:0] scalar_beta,
  output logic        psum_valid,
  output logic [31:0] psum_g,
  output logic [31:0] psum_d,

  // testbench settings and records
  input  int          sweep_length,
  input  logic        zero_d,
  input  logic        raise_nonfinite,
  input  longint      cycle,
  output longint      psum_register_cycle,
  output longint      scalar_register_cycle,
  output int          scalar_loads,
  output logic [31:0] alpha_register,
  output logic [31:0] beta_register
);

  localparam logic [1:0] KIND_HALO    = 2'd0;
  localparam logic [1:0] KIND_ITERATE = 2'd3;

  logic internal_rst_n;

  always_ff @(posedge clk) begin
    internal_rst_n <= rst_n;
  end

  // ===========================================================================
  // Plane port, 4 cycles from the input register to plane_rvalid
  // ===========================================================================

  logic [63:0] memory [6][256];
  logic        in_valid;
  logic        in_we;
  logic [2:0]  in_sel;
  logic [7:0]  in_addr;
  logic [63:0] in_wdata;
  logic [2:0]  read_stage;
  logic [63:0] read_data [3];
  logic        serve;

  assign serve = in_valid && !ctrl_busy && in_sel < 3'd6 && internal_rst_n;

  always_ff @(posedge clk) begin
    in_valid <= rst_n ? plane_valid : 1'b0;
    in_we    <= plane_we;
    in_sel   <= plane_sel;
    in_addr  <= plane_addr;
    in_wdata <= plane_wdata;
    if (serve && in_we) begin
      memory[in_sel][in_addr] <= in_wdata;
    end
    read_stage[0] <= serve && !in_we;
    read_data[0]  <= memory[in_sel % 6][in_addr];
    read_stage[1] <= read_stage[0];
    read_data[1]  <= read_data[0];
    read_stage[2] <= read_stage[1];
    read_data[2]  <= read_data[1];
    plane_rvalid  <= rst_n ? read_stage[2] : 1'b0;
    plane_rdata   <= read_data[2];
  end

  // ===========================================================================
  // Sweeps
  // ===========================================================================

  logic        start_in;
  logic        stop_in;
  logic [1:0]  kind_in;
  logic        scalar_in;
  logic [31:0] alpha_in;
  logic [31:0] beta_in;

  always_ff @(posedge clk) begin
    start_in      <= ctrl_start;
    stop_in       <= ctrl_stop;
    kind_in       <= ctrl_kind;
    scalar_in     <= scalar_valid;
    alpha_in      <= scalar_alpha;
    beta_in       <= scalar_beta;
  end

  typedef enum {
    IDLE,
    WAIT_SCALARS,
    RUN,
    DRAIN
  } state_t;

  state_t     state;
  int         count;
  int         sums_index;
  logic       scalars_loaded;
  logic [1:0] kind;

  // Cycle numbers count edges, and cycle holds the previous edge's number
  // while a flop is loaded
  always_ff @(posedge clk) begin
    if (!internal_rst_n) begin
      scalar_loads <= 0;
    end else if (scalar_in) begin
      alpha_register        <= alpha_in;
      beta_register         <= beta_in;
      scalar_register_cycle <= cycle + 1;
      scalar_loads          <= scalar_loads + 1;
    end
  end

  always_ff @(posedge clk) begin
    if (!internal_rst_n) begin
      state             <= IDLE;
      ctrl_busy         <= 1'b0;
      ctrl_sweep_done   <= 1'b0;
      ctrl_drained      <= 1'b1;
      ctrl_nonfinite    <= 1'b0;
      ctrl_sweep_cycles <= 16'd0;
      psum_valid        <= 1'b0;
      scalars_loaded    <= 1'b0;
      sums_index        <= 0;
    end else begin
      ctrl_sweep_done <= 1'b0;
      psum_valid      <= 1'b0;
      if (scalar_in) begin
        scalars_loaded <= 1'b1;
      end
      if (raise_nonfinite && state == RUN) begin
        ctrl_nonfinite <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (stop_in) begin
            state        <= DRAIN;
            count        <= 0;
            ctrl_busy    <= 1'b1;
            ctrl_drained <= 1'b0;
          end else if (start_in) begin
            kind      <= kind_in;
            ctrl_busy <= 1'b1;
            count     <= 0;
            state     <= (kind_in == KIND_ITERATE) ? WAIT_SCALARS : RUN;
            if (kind_in == KIND_HALO) begin
              ctrl_nonfinite <= 1'b0;
              sums_index     <= 0;
            end
          end
        end

        WAIT_SCALARS: begin
          if (stop_in) begin
            state        <= DRAIN;
            count        <= 0;
            ctrl_drained <= 1'b0;
          end else if (scalars_loaded) begin
            scalars_loaded <= 1'b0;
            state          <= RUN;
          end
        end

        RUN: begin
          count <= count + 1;
          if (count == sweep_length - 4 && kind >= 2'd2) begin
            // Every tile gives 2^-i and 1.0, so the tree sums are exact
            psum_valid          <= 1'b1;
            psum_g              <= {1'b0, 8'(127 - sums_index), 23'd0};
            psum_d              <= zero_d ? 32'd0 : 32'h3f80_0000;
            psum_register_cycle <= cycle;
            sums_index          <= sums_index + 1;
          end
          if (count == sweep_length) begin
            ctrl_sweep_done <= 1'b1;
            ctrl_busy       <= 1'b0;
            state           <= IDLE;
            if (kind == KIND_ITERATE) begin
              ctrl_sweep_cycles <= 16'(sweep_length + TILE);
            end
          end
        end

        DRAIN: begin
          count <= count + 1;
          if (count == 12 + TILE) begin
            state        <= IDLE;
            ctrl_busy    <= 1'b0;
            ctrl_drained <= 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // The sequencer never stops a sweep that updates
  no_stop_while_running : assert property (
    @(posedge clk) disable iff (internal_rst_n !== 1'b1) !(stop_in && state == RUN)
  );

endmodule
