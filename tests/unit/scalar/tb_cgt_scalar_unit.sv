// -----------------------------------------------------------------------------
// tb_cgt_scalar_unit.sv
// Unit testbench of the scalar unit
// -----------------------------------------------------------------------------

module tb_cgt_scalar_unit;

  localparam int TIMEOUT     = 400;
  localparam int MAX_REPORTS = 10;

  // Event kinds of the vector file
  localparam int START = 0;
  localparam int SUMS  = 1;
  localparam int ABORT = 2;
  localparam int RESET = 3;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic        rst_n       = 1'b0;
  logic        solve_start = 1'b0;
  logic        sums_valid  = 1'b0;
  logic [31:0] sums_g      = '0;
  logic [31:0] sums_d      = '0;
  logic [31:0] tol         = '0;
  logic        at_limit    = 1'b0;
  logic        decision_valid;
  logic [1:0]  decision;
  logic [31:0] alpha;
  logic [31:0] beta;

  cgt_scalar_unit u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .solve_start    (solve_start),
    .sums_valid     (sums_valid),
    .sums_g         (sums_g),
    .sums_d         (sums_d),
    .tol            (tol),
    .at_limit       (at_limit),
    .decision_valid (decision_valid),
    .decision       (decision),
    .alpha          (alpha),
    .beta           (beta)
  );

  // The seed table on its own, since the Newton steps can hide a wrong entry
  logic [31:0] seed_value = '0;
  logic [31:0] seed;

  cgt_recip_seed u_seed (
    .value (seed_value),
    .seed  (seed)
  );

  // ===========================================================================
  // Checks
  // ===========================================================================

  int passed  = 0;
  int failed  = 0;
  int line    = 0;
  int reports = 0;
  int stray   = 0;

  function automatic void report(string message);
    if (reports < MAX_REPORTS) begin
      $display("FAIL event %0d: %s", line, message);
    end
    reports++;
  endfunction

  // Outside a decision, decision_valid must stay low
  task automatic idle_cycles(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      if (decision_valid) begin
        stray++;
        report("decision_valid outside a decision");
      end
    end
  endtask

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  initial begin
    string       path;
    int          file;
    int          fields;
    int          kind;
    logic [31:0] g;
    logic [31:0] d;
    int          limit;
    logic [31:0] tolerance;
    int          wait_cycles;
    int          expected_decision;
    logic [31:0] expected_alpha;
    logic [31:0] expected_beta;
    int          beta_known;
    int          expected_latency;
    int          latency;
    logic        ok;
    logic [31:0] expected_seed;

    // Seed table
    if (!$value$plusargs("seeds=%s", path)) begin
      $fatal(1, "no +seeds=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h\n", seed_value, expected_seed) == 2) begin
      #1;
      line++;
      if (seed !== expected_seed) begin
        failed++;
        report($sformatf("seed of %h is %h, expected %h", seed_value, seed, expected_seed));
      end else begin
        passed++;
      end
    end
    $fclose(file);
    line = 0;

    // Events
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h\n", kind, g, d, limit, tolerance,
                       wait_cycles, expected_decision, expected_alpha, expected_beta, beta_known,
                       expected_latency);
      if (fields != 11) begin
        break;
      end
      line++;
      ok = 1'b1;

      case (kind)
        START: begin
          @(negedge clk);
          solve_start = 1'b1;
          tol         = tolerance;
          @(negedge clk);
          solve_start = 1'b0;
          idle_cycles(wait_cycles);
        end

        SUMS, ABORT: begin
          @(negedge clk);
          sums_valid = 1'b1;
          sums_g     = g;
          sums_d     = d;
          at_limit   = limit[0];
          tol        = tolerance;
          @(negedge clk);
          sums_valid = 1'b0;
          sums_g     = 'x;
          sums_d     = 'x;
          at_limit   = 1'bx;
          latency    = 1;

          if (kind == ABORT) begin
            // solve_start cuts the computation short before any decision
            if (wait_cycles > 1) begin
              idle_cycles(wait_cycles - 1);
            end
            solve_start = 1'b1;
            @(negedge clk);
            solve_start = 1'b0;
            idle_cycles(TIMEOUT);
          end else begin
            while (!decision_valid && latency < TIMEOUT) begin
              @(negedge clk);
              latency++;
            end
            if (!decision_valid) begin
              ok = 1'b0;
              report("no decision");
            end else begin
              if (decision != 2'(expected_decision)) begin
                ok = 1'b0;
                report($sformatf("decision %0d, expected %0d (g %h d %h tol %h limit %0d)",
                                 decision, expected_decision, g, d, tolerance, limit));
              end
              if (latency != expected_latency) begin
                ok = 1'b0;
                report($sformatf("latency %0d, expected %0d", latency, expected_latency));
              end
            end
            idle_cycles(wait_cycles);
          end
        end

        RESET: begin
          @(negedge clk);
          rst_n = 1'b0;
          repeat (wait_cycles) @(negedge clk);
          rst_n = 1'b1;
        end

        default: begin
          $fatal(1, "event %0d: unknown kind %0d", line, kind);
        end
      endcase

      // Result registers after the event
      if (alpha !== expected_alpha) begin
        ok = 1'b0;
        report($sformatf("alpha %h, expected %h", alpha, expected_alpha));
      end
      if (beta_known != 0 && beta !== expected_beta) begin
        ok = 1'b0;
        report($sformatf("beta %h, expected %h", beta, expected_beta));
      end

      if (ok) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $fclose(file);

    if (stray != 0) begin
      failed++;
    end
    $display("scalar: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "scalar unit test failed");
    end
    $finish;
  end

endmodule
