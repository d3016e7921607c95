// -----------------------------------------------------------------------------
// cgt_noc_port.sv
// NoC load and unload port with four column lanes
// -----------------------------------------------------------------------------

module cgt_noc_port #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  // NoC
  input  logic         noc_in_valid,
  output logic         noc_in_ready,
  input  logic [255:0] noc_in_data,
  output logic         noc_out_valid,
  input  logic         noc_out_ready,
  output logic [255:0] noc_out_data,

  // transfer set-up
  input  logic         load_start,
  input  logic         unload_start,
  input  logic [2:0]   xfer_plane,
  input  logic         xfer_row,
  input  logic [7:0]   xfer_first,
  input  logic [7:0]   xfer_count,
  output logic         busy,

  // plane ports, tile t in bit t and column c in lane c
  output logic [7:0]   plane_valid,
  output logic [3:0]   plane_we,
  output logic [11:0]  plane_sel,
  output logic [31:0]  plane_addr,
  output logic [255:0] plane_wdata,
  input  logic [7:0]   plane_rvalid,
  input  logic [511:0] plane_rdata
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = POINTER_WIDTH + 1;

  // ===========================================================================
  // Transfer state
  // ===========================================================================

  logic       load_running;
  logic       unload_running;
  logic [2:0] plane;
  logic       row;
  logic [7:0] address;
  logic [8:0] remaining;
  logic [8:0] words_left;

  logic accept;
  logic issue_read;
  logic advance;
  logic deliver;
  logic last_beat;
  logic last_word;

  logic [COUNT_WIDTH-1:0] reserved;
  logic [COUNT_WIDTH-1:0] stored;
  logic                   pop;

  // A read takes a queue entry of its own, which may be the one that leaves
  // the queue in the same cycle. Read data reaches the queue six cycles after
  // the issue, so four entries carry four words in seven cycles.
  assign accept     = noc_in_valid & noc_in_ready;
  assign issue_read = unload_running & (remaining != 9'd0) & ((reserved != COUNT_WIDTH'(DEPTH)) | pop);
  assign advance    = accept | issue_read;
  assign deliver    = noc_out_valid & noc_out_ready;
  assign last_beat  = accept & (remaining == 9'd1);
  assign last_word  = deliver & (words_left == 9'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_running   <= 1'b0;
      unload_running <= 1'b0;
    end else begin
      if (load_start) begin
        load_running <= 1'b1;
      end else if (last_beat) begin
        load_running <= 1'b0;
      end
      if (unload_start) begin
        unload_running <= 1'b1;
      end else if (last_word) begin
        unload_running <= 1'b0;
      end
    end
  end

  // The row steers the lanes' queue clock gates, so it has a known value
  // from reset on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row <= 1'b0;
    end else if (load_start || unload_start) begin
      row <= xfer_row;
    end
  end

  always_ff @(posedge clk) begin
    if (load_start || unload_start) begin
      plane      <= xfer_plane;
      address    <= xfer_first;
      remaining  <= {1'b0, xfer_count} + 9'd1;
      words_left <= {1'b0, xfer_count} + 9'd1;
    end else begin
      if (advance) begin
        address   <= address + 8'd1;
        remaining <= remaining - 9'd1;
      end
      if (deliver) begin
        words_left <= words_left - 9'd1;
      end
    end
  end

  assign busy = load_running | unload_running;

  // ===========================================================================
  // Handshake outputs
  // ===========================================================================

  assign pop = (stored != '0) & (!noc_out_valid | noc_out_ready);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      noc_in_ready  <= 1'b0;
      noc_out_valid <= 1'b0;
    end else begin
      noc_in_ready  <= (load_start | noc_in_ready) & !last_beat;
      noc_out_valid <= pop | (noc_out_valid & !noc_out_ready);
    end
  end

  // ===========================================================================
  // Unload queue pointers
  // ===========================================================================

  logic                     queue_write;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;

  // Every tile of the row answers in the same cycle, so column 0 stands for all
  assign queue_write = row ? plane_rvalid[4] : plane_rvalid[0];

  // A read is issued only with a queue entry reserved for its word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved      <= '0;
      stored        <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      reserved <= reserved + COUNT_WIDTH'(issue_read) - COUNT_WIDTH'(pop);
      stored   <= stored + COUNT_WIDTH'(queue_write) - COUNT_WIDTH'(pop);
      if (queue_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // ===========================================================================
  // Column lanes
  // ===========================================================================

  logic [1:0] issue_valid;

  assign issue_valid = {advance & row, advance & !row};

  for (genvar c = 0; c < 4; c++) begin : g_lane
    logic [1:0] lane_valid;

    cgt_noc_lane #(
      .DEPTH         (DEPTH),
      .POINTER_WIDTH (POINTER_WIDTH)
    ) u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .load_running      (load_running),
      .load_data         (noc_in_data[64*c +: 64]),
      .issue_valid       (issue_valid),
      .issue_we          (load_running),
      .issue_sel         (plane),
      .issue_addr        (address),
      .plane_valid       (lane_valid),
      .plane_we          (plane_we[c]),
      .plane_sel         (plane_sel[3*c +: 3]),
      .plane_addr        (plane_addr[8*c +: 8]),
      .plane_wdata       (plane_wdata[64*c +: 64]),
      .plane_rvalid      ({plane_rvalid[c+4], plane_rvalid[c]}),
      .plane_rdata_south (plane_rdata[64*c +: 64]),
      .plane_rdata_north (plane_rdata[64*(c+4) +: 64]),
      .row               (row),
      .write_pointer     (write_pointer),
      .read_pointer      (read_pointer),
      .pop               (pop),
      .out_data          (noc_out_data[64*c +: 64])
    );

    assign plane_valid[c]   = lane_valid[0];
    assign plane_valid[c+4] = lane_valid[1];
  end

endmodule
