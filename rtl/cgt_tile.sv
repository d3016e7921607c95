// -----------------------------------------------------------------------------
// cgt_tile.sv
// Hardened tile: sweep engine, planes, halo and ports
// -----------------------------------------------------------------------------

module cgt_tile
  import cgt_tile_pkg::*;
#(
  parameter int FMA_PIPES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        plane_valid,
  input  logic        plane_we,
  input  logic [2:0]  plane_sel,
  input  logic [7:0]  plane_addr,
  input  logic [63:0] plane_wdata,
  output logic        plane_rvalid,
  output logic [63:0] plane_rdata,

  input  logic        ctrl_start,
  input  logic [1:0]  ctrl_kind,
  input  logic        ctrl_halo_plane,
  input  logic        ctrl_stop,
  input  logic [3:0]  ctrl_boundary,
  input  logic [1:0]  ctrl_link_down,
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

  output logic        halo_west_tx_valid,
  output logic [31:0] halo_west_tx_data,
  input  logic        halo_west_tx_credit,
  input  logic        halo_west_rx_valid,
  input  logic [31:0] halo_west_rx_data,
  output logic        halo_west_rx_credit,
  output logic        halo_east_tx_valid,
  output logic [31:0] halo_east_tx_data,
  input  logic        halo_east_tx_credit,
  input  logic        halo_east_rx_valid,
  input  logic [31:0] halo_east_rx_data,
  output logic        halo_east_rx_credit,
  output logic        halo_spine_tx_valid,
  output logic [31:0] halo_spine_tx_data,
  input  logic        halo_spine_tx_credit,
  input  logic        halo_spine_rx_valid,
  input  logic [31:0] halo_spine_rx_data,
  output logic        halo_spine_rx_credit,
  output logic        halo_far_tx_valid,
  output logic [31:0] halo_far_tx_data,
  input  logic        halo_far_tx_credit,
  input  logic        halo_far_rx_valid,
  input  logic [31:0] halo_far_rx_data,
  output logic        halo_far_rx_credit
);

  localparam int ADDERS = stencil_adders(FMA_PIPES);

  // Scan chains are stitched by the flow, so scan_in stays open in the RTL
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] scan_chain_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_chain_in = scan_in;
  assign scan_out      = 2'b00;

  // ===========================================================================
  // Reset
  // ===========================================================================

  // rst_n resets the port registers, and the logic behind them leaves reset
  // one edge later, so no transfer completes on the edge that resets it
  logic core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // ===========================================================================
  // Port registers
  // ===========================================================================

  logic [5:0]        port_access;
  logic              port_write;
  logic [7:0]        port_address;
  logic [63:0]       port_write_data;
  logic [5:0][63:0]  plane_read_data;
  logic              start;
  logic [1:0]        start_kind;
  logic              start_halo_plane;
  logic              stop;
  logic [3:0]        boundary;
  logic [1:0]        link_down;
  logic              busy;
  logic              sweep_done;
  logic              drained;
  logic              nonfinite;
  logic [15:0]       sweep_cycles;
  logic              scalar_load;
  logic [31:0]       alpha;
  logic [31:0]       beta;
  logic              psum_ready;
  logic [31:0]       psum_g_sum;
  logic [31:0]       psum_d_sum;

  cgt_tile_if u_if (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port_rst_n        (rst_n),
    .scan_en           (scan_en),
    .plane_valid       (plane_valid),
    .plane_we          (plane_we),
    .plane_sel         (plane_sel),
    .plane_addr        (plane_addr),
    .plane_wdata       (plane_wdata),
    .plane_rvalid      (plane_rvalid),
    .plane_rdata       (plane_rdata),
    .ctrl_start        (ctrl_start),
    .ctrl_kind         (ctrl_kind),
    .ctrl_halo_plane   (ctrl_halo_plane),
    .ctrl_stop         (ctrl_stop),
    .ctrl_boundary     (ctrl_boundary),
    .ctrl_link_down    (ctrl_link_down),
    .ctrl_busy         (ctrl_busy),
    .ctrl_sweep_done   (ctrl_sweep_done),
    .ctrl_drained      (ctrl_drained),
    .ctrl_nonfinite    (ctrl_nonfinite),
    .ctrl_sweep_cycles (ctrl_sweep_cycles),
    .scalar_valid      (scalar_valid),
    .scalar_alpha      (scalar_alpha),
    .scalar_beta       (scalar_beta),
    .psum_valid        (psum_valid),
    .psum_g            (psum_g),
    .psum_d            (psum_d),
    .port_access       (port_access),
    .port_write        (port_write),
    .port_address      (port_address),
    .port_write_data   (port_write_data),
    .plane_read_data   (plane_read_data),
    .start             (start),
    .kind              (start_kind),
    .halo_plane        (start_halo_plane),
    .stop              (stop),
    .boundary          (boundary),
    .link_down         (link_down),
    .busy              (busy),
    .sweep_done        (sweep_done),
    .drained           (drained),
    .nonfinite         (nonfinite),
    .sweep_cycles      (sweep_cycles),
    .scalar_load       (scalar_load),
    .alpha             (alpha),
    .beta              (beta),
    .psum_ready        (psum_ready),
    .psum_g_sum        (psum_g_sum),
    .psum_d_sum        (psum_d_sum)
  );

  // ===========================================================================
  // Sweep engine
  // ===========================================================================

  logic [1:0]                      kind;
  logic [1:0]                      stencil_plane;
  logic [PLANES-1:0]               sweep_access;
  logic [PLANES-1:0]               sweep_write;
  logic [PLANES-1:0][7:0]          sweep_address;
  logic                            shift;
  logic                            fetch_start;
  logic [7:0]                      fetch_word;
  logic                            fetch_hold;
  logic                            fetch_advance;
  logic                            fetch_ready;
  logic                            front_start;
  logic                            drain;
  logic                            halo_drained;
  logic [ADDERS-1:0]               add_valid;
  logic [ADDERS-1:0][2:0]          add_op;
  logic [ADDERS-1:0]               add_point;
  logic [ADDERS-1:0][2:0]          add_slot;
  logic                            row_first;
  logic                            row_last;
  logic                            column_first;
  logic                            column_last;
  logic                            capture;
  logic [SLOT_WIDTH-1:0]           capture_slot;
  logic                            capture_done;
  logic [SLOT_WIDTH-1:0]           head_slot;
  logic [QUEUE_DEPTH-1:0]          slot_complete;
  logic                            head_nonfinite;
  logic                            merge_nonfinite;
  logic [FMA_PIPES-1:0]            fma_issue_valid;
  logic [FMA_PIPES-1:0][2:0]       fma_issue_op;
  logic [FMA_PIPES-1:0]            fma_issue_point;
  logic                            fma_clock_enable;
  logic [FMA_PIPES-1:0]            fma_nonfinite;
  logic                            hold_load;
  logic                            halo_push;
  logic                            dot_clear;
  logic [PLANES-1:0]               result_complete;
  logic [7:0]                      send_word;
  logic                            send_space;
  logic                            send_reserve;
  logic                            send_clear;
  logic                            send_empty;

  cgt_sweep_ctrl #(
    .FMA_PIPES (FMA_PIPES)
  ) u_sweep (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .start            (start),
    .start_kind       (start_kind),
    .start_halo_plane (start_halo_plane),
    .stop             (stop),
    .scalar_load      (scalar_load),
    .busy             (busy),
    .sweep_done       (sweep_done),
    .drained          (drained),
    .nonfinite        (nonfinite),
    .sweep_cycles     (sweep_cycles),
    .kind             (kind),
    .stencil_plane    (stencil_plane),
    .plane_access     (sweep_access),
    .plane_write      (sweep_write),
    .plane_address    (sweep_address),
    .shift            (shift),
    .fetch_start      (fetch_start),
    .fetch_word       (fetch_word),
    .fetch_hold       (fetch_hold),
    .fetch_advance    (fetch_advance),
    .fetch_ready      (fetch_ready),
    .front_start      (front_start),
    .drain            (drain),
    .halo_drained     (halo_drained),
    .add_valid        (add_valid),
    .add_op           (add_op),
    .add_point        (add_point),
    .add_slot         (add_slot),
    .row_first        (row_first),
    .row_last         (row_last),
    .column_first     (column_first),
    .column_last      (column_last),
    .capture          (capture),
    .capture_slot     (capture_slot),
    .capture_done     (capture_done),
    .head_slot        (head_slot),
    .slot_complete    (slot_complete),
    .head_nonfinite   (head_nonfinite),
    .merge_nonfinite  (merge_nonfinite),
    .psum_ready       (psum_ready),
    .fma_valid        (fma_issue_valid),
    .fma_op           (fma_issue_op),
    .fma_point        (fma_issue_point),
    .fma_clock_enable (fma_clock_enable),
    .fma_nonfinite    (fma_nonfinite),
    .hold_load        (hold_load),
    .halo_push        (halo_push),
    .dot_clear        (dot_clear),
    .result_complete  (result_complete),
    .send_word        (send_word),
    .send_space       (send_space),
    .send_reserve     (send_reserve),
    .send_clear       (send_clear),
    .send_empty       (send_empty)
  );

  // ===========================================================================
  // Planes
  // ===========================================================================

  logic [PLANES-1:0][63:0] result_word;
  logic [PLANES-1:0]       ram_access;
  logic [PLANES-1:0]       ram_write;
  logic [PLANES-1:0][7:0]  ram_address;
  logic [PLANES-1:0][63:0] ram_write_data;

  // The plane port owns the SRAMs outside a sweep, the sweep engine inside
  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      ram_access[plane]     = port_access[plane] | sweep_access[plane];
      ram_write[plane]      = port_access[plane] ? port_write : sweep_write[plane];
      ram_address[plane]    = port_access[plane] ? port_address : sweep_address[plane];
      ram_write_data[plane] = port_access[plane] ? port_write_data : result_word[plane];
    end
  end

  cgt_plane_ram u_plane_x (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .access     (ram_access[PLANE_X]),
    .write      (ram_write[PLANE_X]),
    .address    (ram_address[PLANE_X]),
    .write_data (ram_write_data[PLANE_X]),
    .read_data  (plane_read_data[PLANE_X])
  );

  cgt_plane_ram u_plane_r (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .access     (ram_access[PLANE_R]),
    .write      (ram_write[PLANE_R]),
    .address    (ram_address[PLANE_R]),
    .write_data (ram_write_data[PLANE_R]),
    .read_data  (plane_read_data[PLANE_R])
  );

  cgt_plane_ram u_plane_p (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .access     (ram_access[PLANE_P]),
    .write      (ram_write[PLANE_P]),
    .address    (ram_address[PLANE_P]),
    .write_data (ram_write_data[PLANE_P]),
    .read_data  (plane_read_data[PLANE_P])
  );

  cgt_plane_ram u_plane_w (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .access     (ram_access[PLANE_W]),
    .write      (ram_write[PLANE_W]),
    .address    (ram_address[PLANE_W]),
    .write_data (ram_write_data[PLANE_W]),
    .read_data  (plane_read_data[PLANE_W])
  );

  cgt_plane_ram u_plane_s (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .access     (ram_access[PLANE_S]),
    .write      (ram_write[PLANE_S]),
    .address    (ram_address[PLANE_S]),
    .write_data (ram_write_data[PLANE_S]),
    .read_data  (plane_read_data[PLANE_S])
  );

  cgt_plane_ram u_plane_z (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .access     (ram_access[PLANE_Z]),
    .write      (ram_write[PLANE_Z]),
    .address    (ram_address[PLANE_Z]),
    .write_data (ram_write_data[PLANE_Z]),
    .read_data  (plane_read_data[PLANE_Z])
  );

  // ===========================================================================
  // Read front: line buffer, halo points and stencil
  // ===========================================================================

  logic [63:0] stencil_word;
  logic [31:0] east_point;
  logic [63:0] center_word;
  logic [31:0] west_point;
  logic [63:0] above_word;
  logic        read_take;
  logic [1:0]  read_ring;
  logic [31:0] read_data;
  logic [3:0]  read_avail;
  logic [31:0] halo_side;
  logic [31:0] halo_even;
  logic [31:0] halo_odd;
  logic [63:0] head_q;
  logic [63:0] head_c;
  logic [1:0][31:0] g_lane;
  logic [1:0][31:0] d_lane;
  logic              merge_valid;
  logic [2:0]        merge_op;
  logic [31:0]       merge_result;

  assign stencil_word = plane_read_data[stencil_plane];

  cgt_line_buffer u_line_buffer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .shift       (shift),
    .incoming    (stencil_word),
    .east_point  (east_point),
    .center_word (center_word),
    .west_point  (west_point),
    .above_word  (above_word)
  );

  cgt_halo_fetch u_halo_fetch (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start      (fetch_start),
    .word       (fetch_word),
    .hold_takes (fetch_hold),
    .advance    (fetch_advance),
    .read_avail (read_avail),
    .read_take  (read_take),
    .read_ring  (read_ring),
    .read_data  (read_data),
    .ready      (fetch_ready),
    .side_point (halo_side),
    .even_point (halo_even),
    .odd_point  (halo_odd)
  );

  cgt_stencil #(
    .FMA_PIPES (FMA_PIPES)
  ) u_stencil (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .issue_valid     (add_valid),
    .issue_op        (add_op),
    .issue_point     (add_point),
    .issue_slot      (add_slot),
    .row_first       (row_first),
    .row_last        (row_last),
    .column_first    (column_first),
    .column_last     (column_last),
    .below_word      (stencil_word),
    .east_point      (east_point),
    .center_word     (center_word),
    .west_point      (west_point),
    .above_word      (above_word),
    .halo_side       (halo_side),
    .halo_even       (halo_even),
    .halo_odd        (halo_odd),
    .capture         (capture),
    .capture_slot    (capture_slot),
    .capture_done    (capture_done),
    .head_slot       (head_slot),
    .slot_complete   (slot_complete),
    .head_q          (head_q),
    .head_c          (head_c),
    .head_nonfinite  (head_nonfinite),
    .g_lane          (g_lane),
    .d_lane          (d_lane),
    .merge_valid     (merge_valid),
    .merge_op        (merge_op),
    .merge_result    (merge_result),
    .merge_nonfinite (merge_nonfinite)
  );

  // ===========================================================================
  // Vector updates
  // ===========================================================================

  logic                                    fma_clk;
  logic [FMA_PIPES-1:0]                    fma_in_valid;
  logic [FMA_PIPES-1:0][31:0]              fma_in_a;
  logic [FMA_PIPES-1:0][31:0]              fma_in_b;
  logic [FMA_PIPES-1:0][31:0]              fma_in_c;
  logic [FMA_PIPES-1:0][FMA_TAG_WIDTH-1:0] fma_in_tag;
  logic [FMA_PIPES-1:0]                    fma_out_valid;
  logic [FMA_PIPES-1:0][31:0]              fma_out_result;
  logic [FMA_PIPES-1:0]                    fma_out_nonfinite;
  logic [FMA_PIPES-1:0][FMA_TAG_WIDTH-1:0] fma_out_tag;
  logic                                    send_even_valid;
  logic                                    send_odd_valid;
  logic [31:0]                             send_even;
  logic [31:0]                             send_odd;

  cgt_update #(
    .FMA_PIPES (FMA_PIPES)
  ) u_update (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .kind            (kind),
    .alpha           (alpha),
    .beta            (beta),
    .issue_valid     (fma_issue_valid),
    .issue_op        (fma_issue_op),
    .issue_point     (fma_issue_point),
    .head_q          (head_q),
    .head_c          (head_c),
    .hold_load       (hold_load),
    .halo_push       (halo_push),
    .old_x           (plane_read_data[PLANE_X]),
    .old_r           (plane_read_data[PLANE_R]),
    .old_p           (plane_read_data[PLANE_P]),
    .old_s           (plane_read_data[PLANE_S]),
    .old_z           (plane_read_data[PLANE_Z]),
    .g_lane          (g_lane),
    .d_lane          (d_lane),
    .fma_in_valid    (fma_in_valid),
    .fma_in_a        (fma_in_a),
    .fma_in_b        (fma_in_b),
    .fma_in_c        (fma_in_c),
    .fma_in_tag      (fma_in_tag),
    .fma_out_valid   (fma_out_valid),
    .fma_out_result  (fma_out_result),
    .fma_out_tag     (fma_out_tag),
    .result_word     (result_word),
    .result_complete (result_complete),
    .send_even_valid (send_even_valid),
    .send_odd_valid  (send_odd_valid),
    .send_even       (send_even),
    .send_odd        (send_odd)
  );

  // The FMA pipes stop between sweeps
  cgt_clock_gate u_gate_fma (
    .clk         (clk),
    .enable      (fma_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (fma_clk)
  );

  cgt_fma #(
    .TAG_WIDTH (FMA_TAG_WIDTH)
  ) u_fma_0 (
    .clk           (fma_clk),
    .rst_n         (core_rst_n),
    .in_valid      (fma_in_valid[0]),
    .in_a          (fma_in_a[0]),
    .in_b          (fma_in_b[0]),
    .in_c          (fma_in_c[0]),
    .in_tag        (fma_in_tag[0]),
    .out_valid     (fma_out_valid[0]),
    .out_result    (fma_out_result[0]),
    .out_nonfinite (fma_out_nonfinite[0]),
    .out_tag       (fma_out_tag[0])
  );

  if (FMA_PIPES >= 2) begin : g_pipe_1
    cgt_fma #(
      .TAG_WIDTH (FMA_TAG_WIDTH)
    ) u_fma_1 (
      .clk           (fma_clk),
      .rst_n         (core_rst_n),
      .in_valid      (fma_in_valid[1]),
      .in_a          (fma_in_a[1]),
      .in_b          (fma_in_b[1]),
      .in_c          (fma_in_c[1]),
      .in_tag        (fma_in_tag[1]),
      .out_valid     (fma_out_valid[1]),
      .out_result    (fma_out_result[1]),
      .out_nonfinite (fma_out_nonfinite[1]),
      .out_tag       (fma_out_tag[1])
    );
  end

  if (FMA_PIPES >= 3) begin : g_pipe_2
    cgt_fma #(
      .TAG_WIDTH (FMA_TAG_WIDTH)
    ) u_fma_2 (
      .clk           (fma_clk),
      .rst_n         (core_rst_n),
      .in_valid      (fma_in_valid[2]),
      .in_a          (fma_in_a[2]),
      .in_b          (fma_in_b[2]),
      .in_c          (fma_in_c[2]),
      .in_tag        (fma_in_tag[2]),
      .out_valid     (fma_out_valid[2]),
      .out_result    (fma_out_result[2]),
      .out_nonfinite (fma_out_nonfinite[2]),
      .out_tag       (fma_out_tag[2])
    );
  end

  assign fma_nonfinite = fma_out_valid & fma_out_nonfinite;

  cgt_dot #(
    .FMA_PIPES (FMA_PIPES)
  ) u_dot (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .clear        (dot_clear),
    .fma_valid    (fma_out_valid),
    .fma_tag      (fma_out_tag),
    .fma_result   (fma_out_result),
    .merge_valid  (merge_valid),
    .merge_op     (merge_op),
    .merge_result (merge_result),
    .g_lane       (g_lane),
    .d_lane       (d_lane),
    .psum_g       (psum_g_sum),
    .psum_d       (psum_d_sum),
    .psum_ready   (psum_ready)
  );

  // ===========================================================================
  // Halo
  // ===========================================================================

  logic [3:0]   send_valid;
  logic [127:0] send_data;
  logic [3:0]   send_ready;
  logic [3:0]   edge_tx_valid;
  logic [127:0] edge_tx_data;
  logic [3:0]   edge_rx_credit;

  cgt_send_buffer u_send (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .clear      (send_clear),
    .next_word  (send_word),
    .space      (send_space),
    .reserve    (send_reserve),
    .push_even  (send_even_valid),
    .push_odd   (send_odd_valid),
    .even_data  (send_even),
    .odd_data   (send_odd),
    .send_valid (send_valid),
    .send_data  (send_data),
    .send_ready (send_ready),
    .empty      (send_empty)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  // The fetch counts its own takes, so the ring's read valid is not needed
  cgt_halo u_halo (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (rst_n),
    .boundary       (boundary),
    .link_down      (link_down),
    .edge_tx_valid  (edge_tx_valid),
    .edge_tx_data   (edge_tx_data),
    .edge_tx_credit ({halo_far_tx_credit, halo_spine_tx_credit,
                      halo_east_tx_credit, halo_west_tx_credit}),
    .edge_rx_valid  ({halo_far_rx_valid, halo_spine_rx_valid,
                      halo_east_rx_valid, halo_west_rx_valid}),
    .edge_rx_data   ({halo_far_rx_data, halo_spine_rx_data,
                      halo_east_rx_data, halo_west_rx_data}),
    .edge_rx_credit (edge_rx_credit),
    .send_valid     (send_valid),
    .send_data      (send_data),
    .send_ready     (send_ready),
    .read_avail     (read_avail),
    .read_take      (read_take),
    .read_ring      (read_ring),
    .read_valid     (),
    .read_data      (read_data),
    .front_start    (front_start),
    .drain          (drain),
    .drained        (halo_drained)
  );

  assign halo_west_tx_valid   = edge_tx_valid[0];
  assign halo_east_tx_valid   = edge_tx_valid[1];
  assign halo_spine_tx_valid  = edge_tx_valid[2];
  assign halo_far_tx_valid    = edge_tx_valid[3];
  assign halo_west_tx_data    = edge_tx_data[31:0];
  assign halo_east_tx_data    = edge_tx_data[63:32];
  assign halo_spine_tx_data   = edge_tx_data[95:64];
  assign halo_far_tx_data     = edge_tx_data[127:96];
  assign halo_west_rx_credit  = edge_rx_credit[0];
  assign halo_east_rx_credit  = edge_rx_credit[1];
  assign halo_spine_rx_credit = edge_rx_credit[2];
  assign halo_far_rx_credit   = edge_rx_credit[3];

endmodule
