// -----------------------------------------------------------------------------
// tb_cgt_fp.sv
// Unit testbench of the binary32 FMA and adder
// -----------------------------------------------------------------------------

module tb_cgt_fp;

  localparam int TAG_WIDTH   = 24;
  localparam int FMA_LATENCY = 6;
  localparam int ADD_LATENCY = 4;
  localparam int MAX_REPORTS = 10;

  // Reset pulses in mid-traffic, by cycle
  localparam int RESET_FIRST  = 50000;
  localparam int RESET_SECOND = 123457;
  localparam int RESET_CYCLES = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ===========================================================================
  // Devices under test
  // ===========================================================================

  logic                 fma_in_valid = 1'b0;
  logic [31:0]          fma_in_a = '0;
  logic [31:0]          fma_in_b = '0;
  logic [31:0]          fma_in_c = '0;
  logic [TAG_WIDTH-1:0] fma_in_tag = '0;
  logic                 fma_out_valid;
  logic [31:0]          fma_out_result;
  logic                 fma_out_nonfinite;
  logic [TAG_WIDTH-1:0] fma_out_tag;

  cgt_fma #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_fma (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (fma_in_valid),
    .in_a          (fma_in_a),
    .in_b          (fma_in_b),
    .in_c          (fma_in_c),
    .in_tag        (fma_in_tag),
    .out_valid     (fma_out_valid),
    .out_result    (fma_out_result),
    .out_nonfinite (fma_out_nonfinite),
    .out_tag       (fma_out_tag)
  );

  logic                 add_in_valid = 1'b0;
  logic [31:0]          add_in_a = '0;
  logic [31:0]          add_in_b = '0;
  logic [TAG_WIDTH-1:0] add_in_tag = '0;
  logic                 add_out_valid;
  logic [31:0]          add_out_result;
  logic                 add_out_nonfinite;
  logic [TAG_WIDTH-1:0] add_out_tag;

  cgt_fp_add #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_add (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (add_in_valid),
    .in_a          (add_in_a),
    .in_b          (add_in_b),
    .in_tag        (add_in_tag),
    .out_valid     (add_out_valid),
    .out_result    (add_out_result),
    .out_nonfinite (add_out_nonfinite),
    .out_tag       (add_out_tag)
  );

  // ===========================================================================
  // Expected results
  // ===========================================================================

  typedef struct {
    int          due;
    int          index;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] result;
    logic        nonfinite;
  } expected_t;

  expected_t fma_queue[$];
  expected_t add_queue[$];

  int cycle = 0;
  int errors = 0;
  int fma_checked = 0;
  int add_checked = 0;
  int fma_dropped = 0;
  int add_dropped = 0;
  int fma_file;
  int add_file;
  bit fma_done = 1'b0;
  bit add_done = 1'b0;
  int fma_index = 0;
  int add_index = 0;

  // An operation driven at edge d is sampled at d + 1 and its result is
  // seen here at d + 1 + LATENCY + 1.
  function automatic int due_cycle(int latency);
    return cycle + latency + 2;
  endfunction

  // Drop operations that a reset seen at the next edge will cancel
  function automatic void drop_in_flight();
    while (fma_queue.size() > 0 && fma_queue[$].due > cycle + 1) begin
      void'(fma_queue.pop_back());
      fma_dropped++;
    end
    while (add_queue.size() > 0 && add_queue[$].due > cycle + 1) begin
      void'(add_queue.pop_back());
      add_dropped++;
    end
  endfunction

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  string fma_path;
  string add_path;

  initial begin
    if (!$value$plusargs("fma_vectors=%s", fma_path)) begin
      $fatal(1, "missing +fma_vectors=FILE");
    end
    if (!$value$plusargs("add_vectors=%s", add_path)) begin
      $fatal(1, "missing +add_vectors=FILE");
    end
    fma_file = $fopen(fma_path, "r");
    add_file = $fopen(add_path, "r");
    if (fma_file == 0 || add_file == 0) begin
      $fatal(1, "cannot open the vector files");
    end
  end

  logic in_reset;

  assign in_reset = (cycle < 8)
                 || (cycle >= RESET_FIRST && cycle < RESET_FIRST + RESET_CYCLES)
                 || (cycle >= RESET_SECOND && cycle < RESET_SECOND + RESET_CYCLES);

  always @(posedge clk) begin
    expected_t   entry;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] result;
    logic [31:0] nonfinite;
    int          fields;

    cycle <= cycle + 1;

    if (in_reset && rst_n) begin
      drop_in_flight();
    end
    rst_n <= !in_reset;

    // FMA stream, with a gap one cycle in eight
    fma_in_valid <= 1'b0;
    if (!fma_done && ($urandom % 8 != 0)) begin
      fields = $fscanf(fma_file, "%h %h %h %h %h\n", a, b, c, result, nonfinite);
      if (fields != 5) begin
        fma_done = 1'b1;
      end else begin
        fma_in_valid <= 1'b1;
        fma_in_a     <= a;
        fma_in_b     <= b;
        fma_in_c     <= c;
        fma_in_tag   <= TAG_WIDTH'(fma_index);
        entry = '{due_cycle(FMA_LATENCY), fma_index, a, b, c, result, nonfinite[0]};
        // Operations offered during reset must not come out
        if (in_reset) begin
          fma_dropped++;
        end else begin
          fma_queue.push_back(entry);
        end
        fma_index++;
      end
    end

    // Adder stream
    add_in_valid <= 1'b0;
    if (!add_done && ($urandom % 8 != 0)) begin
      fields = $fscanf(add_file, "%h %h %h %h\n", a, b, result, nonfinite);
      if (fields != 4) begin
        add_done = 1'b1;
      end else begin
        add_in_valid <= 1'b1;
        add_in_a     <= a;
        add_in_b     <= b;
        add_in_tag   <= TAG_WIDTH'(add_index);
        entry = '{due_cycle(ADD_LATENCY), add_index, a, b, 32'd0, result, nonfinite[0]};
        if (in_reset) begin
          add_dropped++;
        end else begin
          add_queue.push_back(entry);
        end
        add_index++;
      end
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  function automatic void report(string unit, expected_t entry, logic [31:0] result,
                                 logic nonfinite, logic [TAG_WIDTH-1:0] tag);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("MISMATCH %s vector %0d: a=%08x b=%08x c=%08x expected %08x/%0d got %08x/%0d tag %0d",
               unit, entry.index, entry.a, entry.b, entry.c, entry.result, entry.nonfinite,
               result, nonfinite, tag);
    end
  endfunction

  always @(posedge clk) begin
    expected_t entry;

    // FMA
    if (fma_queue.size() > 0 && fma_queue[0].due == cycle) begin
      entry = fma_queue.pop_front();
      if (fma_out_valid !== 1'b1
          || fma_out_result !== entry.result
          || fma_out_nonfinite !== entry.nonfinite
          || fma_out_tag !== TAG_WIDTH'(entry.index)) begin
        report("fma", entry, fma_out_result, fma_out_nonfinite, fma_out_tag);
      end
      fma_checked++;
    end else if (cycle > 1 && fma_out_valid !== 1'b0) begin
      errors++;
      $display("UNEXPECTED fma out_valid=%b at cycle %0d", fma_out_valid, cycle);
    end

    // Adder
    if (add_queue.size() > 0 && add_queue[0].due == cycle) begin
      entry = add_queue.pop_front();
      if (add_out_valid !== 1'b1
          || add_out_result !== entry.result
          || add_out_nonfinite !== entry.nonfinite
          || add_out_tag !== TAG_WIDTH'(entry.index)) begin
        report("add", entry, add_out_result, add_out_nonfinite, add_out_tag);
      end
      add_checked++;
    end else if (cycle > 1 && add_out_valid !== 1'b0) begin
      errors++;
      $display("UNEXPECTED add out_valid=%b at cycle %0d", add_out_valid, cycle);
    end

    // End of test
    if (fma_done && add_done && fma_queue.size() == 0 && add_queue.size() == 0) begin
      $display("fma: %0d checked, %0d cancelled by reset", fma_checked, fma_dropped);
      $display("add: %0d checked, %0d cancelled by reset", add_checked, add_dropped);
      if (errors != 0 || fma_checked == 0 || add_checked == 0) begin
        $fatal(1, "FAIL %0d errors", errors);
      end
      $display("PASS");
      $finish;
    end
  end

endmodule
