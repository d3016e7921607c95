..
   ---------------------------------------------------------------------------
   credit-01.rst
   When a halo port first counts a tx_credit, after reset and after a link
   comes up
   ---------------------------------------------------------------------------

=====================================================
credit-01: the first tx_credit counted by a halo port
=====================================================

1 Question
==========

Specification 4.5.7 says that the sender's counter gains one for each cycle
of halo_P_tx_credit high, and section 4.5.9 named only the plane access,
ctrl_start, scalar_valid and halo points at the edges after a reset. This
run finds at which edge a halo port first counts a tx_credit, after rst_n
rises and after ctrl_link_down falls, before the documents say it (commit
bf6ea1a).

2 Reading of the RTL (commit 74734da)
=====================================

- The tile releases its core reset one edge after rst_n (cgt_tile, the
  core_rst_n flop); the port registers are reset by rst_n itself.
- The halo port's credit input flop, credit_in, samples the pin directly
  and is held by the core reset, so at edge n, the first edge that samples
  rst_n high, it stays low.
- ctrl_link_down goes through a port register (cgt_tile_if), and the side's
  off flop follows that register one edge later. The send credit counter is
  cleared while the side is off, so a credit taken into credit_in at edge m,
  the first edge that samples ctrl_link_down low, is cleared at m + 1.
- Halo points take the same path: arrive_valid is held by the core reset,
  and a point is dropped while the side is off.

3 Run
=====

A scratch bench, below, drove one cgt_halo_port of commit 74734da with the
tile's core reset flop and link_down port register, and read the send
credit counter. It ran on the simulator that tools/README.rst names, in
about a second, and is kept here rather than in the test suite, since it
answers a question of wording and no test was asked for.

::

    module tb;
      logic clk = 0, rst_n = 0, link_down_pin = 0, tx_credit = 0;
      logic core_rst_n, link_down_q;
      always #5 clk = ~clk;
      always_ff @(posedge clk) core_rst_n <= rst_n;
      always_ff @(posedge clk) if (!rst_n) link_down_q <= 0; else link_down_q <= link_down_pin;
      logic tv, rc, sr, ra, rz, rcl, wr, dr; logic [31:0] td, wp; logic [5:0] rh, ws;
      cgt_halo_port dut (.clk, .rst_n(core_rst_n), .port_rst_n(rst_n), .side_off(link_down_q),
        .edge_tx_valid(tv), .edge_tx_data(td), .edge_tx_credit(tx_credit), .edge_rx_valid(1'b0),
        .edge_rx_data('0), .edge_rx_credit(rc), .send_valid(1'b0), .send_data('0), .send_ready(sr),
        .ring_avail(ra), .ring_zero(rz), .ring_head(rh), .ring_take(1'b0), .ring_clear(rcl),
        .write_request(wr), .write_slot(ws), .write_point(wp), .write_grant(1'b0), .write_landed(1'b0),
        .front_start(1'b0), .drain(1'b0), .drained(dr));
      integer i;
      initial begin
        repeat (5) @(negedge clk);
        rst_n = 1; tx_credit = 1;            // edge n is the next posedge
        repeat (40) @(negedge clk);          // pulses at n .. n+39
        tx_credit = 0;
        repeat (4) @(negedge clk);
        $display("after reset: send_credits=%0d (of 40 pulses)", dut.send_credits);
        link_down_pin = 1; repeat (6) @(negedge clk);
        $display("link down: send_credits=%0d", dut.send_credits);
        link_down_pin = 0; tx_credit = 1;    // edge m first samples it low
        repeat (40) @(negedge clk);
        tx_credit = 0; repeat (4) @(negedge clk);
        $display("after link up: send_credits=%0d (of 40 pulses)", dut.send_credits);
        // credit at first edge only: expect 0
        link_down_pin = 1; repeat (6) @(negedge clk);
        link_down_pin = 0; tx_credit = 1; @(negedge clk); tx_credit = 0; repeat (4) @(negedge clk);
        $display("pulse only at edge m: send_credits=%0d", dut.send_credits);
        link_down_pin = 1; repeat (6) @(negedge clk);
        link_down_pin = 0; @(negedge clk); tx_credit = 1; @(negedge clk); tx_credit = 0; repeat (4) @(negedge clk);
        $display("pulse only at edge m+1: send_credits=%0d", dut.send_credits);
        $finish;
      end
    endmodule

It printed::

    after reset: send_credits=39 (of 40 pulses)
    link down: send_credits=0
    after link up: send_credits=39 (of 40 pulses)
    pulse only at edge m: send_credits=0
    pulse only at edge m+1: send_credits=1

4 Outcome
=========

A tx_credit sampled at the first edge with rst_n high, or at the first edge
with ctrl_link_down low, is not counted; one at the next edge is. Forty
pulses at edges n to n + 39 leave 39 credits. Specification 4.5.9 and the
interface specification's Tile partition now say that a halo point and a
tx_credit are taken from the edge after the one that first samples rst_n
high, and section 4.5.4's "A side that is switched on again behaves as after
reset" covers ctrl_link_down. The RTL was not changed.

The bench was not run on the tile as a whole, nor in the cluster bench. CI
(make ci through .ci/run) passed from a fresh clone of bf6ea1a in 15 min
20 s at eight threads, with an empty HOME.
