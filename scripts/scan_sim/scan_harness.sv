// -----------------------------------------------------------------------------
// scan_harness.sv
// Shift a pattern through every scan chain
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_harness;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int  CHECKED   = 128;

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in     = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // ===========================================================================
  // Patterns
  // ===========================================================================

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > result) begin
        result = LENGTH[chain];
      end
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + CHECKED;

  // One xorshift sequence a chain, so that neighbouring chains differ.
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  logic [CYCLES-1:0] sent [CHAINS];

  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_f491 + 32'd7919 * chain;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = next_state(state);
        sent[chain][cycle] = state[16];
      end
    end
  end

  // ===========================================================================
  // Shift
  // ===========================================================================

  // The clock starts low, so every clock gate's latch takes its test enable
  // before the first rising edge.
  always #(PERIOD_NS / 2) shift_clock = ~shift_clock;

  int mismatches [CHAINS];
  int first_bad  [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_bad[chain]  = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD_NS / 4);

      // Output of each chain, judged from its own length on
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int age = cycle - LENGTH[chain];
        if (age >= 0 && age < CHECKED) begin
          if (scan_out[chain] !== (sent[chain][age] ^ INVERTED[chain])) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = cycle;
            end
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][cycle];
      end
      #(PERIOD_NS * 3 / 4);
    end

    // ===========================================================================
    // Verdict
    // ===========================================================================

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d: %0d flops, %0d bits out after exactly %0d cycles, %s", chain,
                 LENGTH[chain], CHECKED, LENGTH[chain], INVERTED[chain] ? "inverted" : "true");
      end else begin
        $error("chain %0d: %0d of %0d bits wrong, the first at cycle %0d (expected after %0d)",
               chain, mismatches[chain], CHECKED, first_bad[chain], LENGTH[chain]);
      end
    end
    if (mismatches.sum() == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
