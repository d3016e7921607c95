..
   ---------------------------------------------------------------------------
   margin-01.rst
   Iteration against the reduction network latency
   ---------------------------------------------------------------------------

=================================================================
margin-01: iteration time against the reduction network latency
=================================================================

1 Run
=====

The tile now runs at FMA_PIPES = 3. Its workload run gives an iteration of
2,021 cycles with the testbench's stand-in for the chip reduction network
answering after 64 cycles, against the requirement of 2,048. This run
measured how the iteration depends on that latency L and what could be
done inside the cluster to widen the margin.

The bench was first run by the sign-off command (``--only bench``, 16 of 16
items passed). Its workload run printed::

   FIGURE sweep_cycles 1792
   FIGURE reduction_cycles 204
   FIGURE iteration_cycles 2021

The stand-in takes no plusargs for its latency. The workload run was
therefore built again outside the repository the way the sign-off command
builds it, with a small module bound into the testbench that sets the
stand-in's latency_min and latency_max before the first flit and prints the
cycle of each step of the gap. The RTL and the testbench are those of
1243e3c, unchanged at the commit of the runs.

2 Figures
=========

The iteration grows by exactly one cycle for each cycle of L over the whole
range, as the following table shows. Every run ended with BENCH PASS, and
the testbench's own check that PERF_REDUCTION equals L + 140 held at each L.

====== ================ ================
L      reduction_cycles iteration_cycles
====== ================ ================
1      141              1,958
16     156              1,973
32     172              1,989
48     188              2,005
64     204              2,021
80     220              2,037
88     228              2,045
90     230              2,047
91     231              2,048
92     232              2,049
96     236              2,053
128    268              2,085
192    332              2,149
256    396              2,213
512    652              2,469
1024   1,164            2,981
2000   2,140            3,957
====== ================ ================

The iteration is 1,957 + L cycles, so the largest round trip that meets
2,048 cycles is 91. The lines at the limit read::

   L=91  FIGURE reduction_cycles 231   FIGURE iteration_cycles 2048
   L=92  FIGURE reduction_cycles 232   FIGURE iteration_cycles 2049

With L drawn from 1 to 91 for each flit, three seeds gave iterations of
2,034, 2,032 and 2,048, each 1,957 plus the longest latency drawn. Two of
those runs failed the testbench's PERF_REDUCTION check, which assumes that
the longest latency is drawn, and nothing else.

3 Cause
=======

The gap after a sweep is one chain of dependent steps. The sums of a sweep
are complete only after its last point, and every FMA operation of the next
sweep needs a or b. The cycles of one gap at L = 64 (ITERATE sweep 1 to 2)
are given in the following table, counted from the end of the sweep (the
last issue plus one word period).

=================================================== ===== ======
Step                                                Cycle Length
=================================================== ===== ======
end of the sweep                                    0
partial-sum registers of all eight tiles valid      26    26
red_tx_valid                                        54    28
red_rx_valid                                        118   64
sums_valid at the scalar unit                       120   2
scalar_valid, a and b in the result registers       226   106
first update issue of the next sweep                229   3
=================================================== ===== ======

The scalar unit issues its first operation in the cycle of sums_valid, and
its 15 operations of section 3.5 of the specification each wait 7 cycles
for the one before. Nothing in the cluster waits on a resource or a
handshake while the flit is in the network, so the whole of L adds to the
iteration. For the same reason a cycle saved anywhere in this chain is a
cycle of the iteration, and the gains below are counted that way.

4 Options
=========

a. Word period 6 at three pipes. The three pipes have 18 slots a word for
   16 operations, and every FMA slot and dependence within a point fits at
   6 cycles. Only the lanes of g and d do not, because lane n mod 2 takes
   the next point one word, 6 cycles, after the last, and its FMA needs 7.
   With four lanes a sum (lane n mod 4) the spacing becomes 12 cycles. The
   sweep becomes 1,536 cycles. The merge gains one level of adds, about 5
   cycles of drain, so an iteration becomes about 1,770 cycles and holds
   2,048 up to L of about 342. Three lanes (spacing exactly 7) also work,
   with half the added flops but a count modulo 3. The stencil's four adds
   of a point clash at 6 cycles (t1 at 0 and t3 at 6 share a slot) and move
   to slots 0, 1, 8 and 15, so q comes 4 cycles later and the front runs
   that much further ahead.

b. Shorter scalar chain. The present chain is strictly serial, so it can be
   shortened only by a new operation sequence. Three forms were worked out.
   In the first, u = mul(q0, recip(a')) is formed from the first step of
   b's division and den = fma(-g, u, d), which leaves 10 dependent
   operations (71 cycles). In the second, h = mul(recip(g'), recip(a')) is
   formed during the sweep and den = fma(-g, mul(g, h), d), which leaves 9
   (64 cycles). The third adds a division in five levels to the second (the
   quotient from the seed beside the first error term, two corrections,
   then one remainder step with the once-refined reciprocal), which leaves
   7 (51 cycles). In 20,000 random pairs of normal operands both the
   present division and the five-level one were correctly rounded.

c. Other changes inside the cluster. Forwarding the scalar FMA's result
   past its operand register gives 6 cycles a dependent operation, 15
   cycles in all, with the numerics unchanged. A second adder in the
   collector would let the trees of g and d run side by side, its last issue
   moving from step 19 to step 15. Broadcasting b ahead of a would let
   steps 2 to 4 start early, but steps 5 to 7 need a and set the sweep's
   pace, so the gain is at most the 7 cycles between them in a word. Taking
   the sums into the scalar unit from the reduction input register saves one
   cycle.

The cost of each option is estimated from the RTL and from the three-pipe
synthesis of the tile in the build folder (35,451 cells, 7,666 of them
registers, 0.142 um2 a cell), since none was synthesised. The options are
compared in the following table.

==== ======== ============================== ========================= ==========
Opt. Gain     Cells, area                    Risk and change           Decision
==== ======== ============================== ========================= ==========
a    about    128 lane flops, selects and    new order of the tile     not now,
     250      merge steps: 300 to 500 a      sums (model, section 3.3, first if
     cycles   tile (1 to 1.5%), about 60 um2 all expected values);     L > 91
              a tile, 2,400 to 4,000 in the  plane reads closer to
              cluster                        first use; pipes busy 16
                                             of 18 slots, so datapath
                                             power about 7/6 at the
                                             workload; tile and top
                                             signed off again
b    35, 42   64 to 128 flops, a result tag  new scalar sequence       keep in
     or 55    through the FMA, wider         (model, section 3.5);     reserve
     cycles   selects, about 8 more          breakdown cases and the
              microcode rows: 300 to 600 at  bench's 140-cycle
              the top                        constant change; h of
                                             the second form can
                                             underflow where t does
                                             not; top signed off
                                             again
c    15, 4,   about 100 (forwarding), about  forwarding puts the       reject
     7 and 1  1,000 (second adder)           FMA's last stage and the
     cycles                                  operand select in one
                                             cycle at the top
==== ======== ============================== ========================= ==========

The model solved the workload problem with each new order. After 100
iterations the true relative residual of x was 1.833e-2 with the present
orders, 1.878e-2 with four lanes, 1.821e-2 with the first form of b and
1.818e-2 with the second and third, which gave identical sums. Up to
iteration 75 sqrt(g/g0) agreed within 1% in all of them.

5 Decision
==========

Option a is not taken in this release. It is the only option whose gain is
of the order of the network's own latency, and its cell cost is about 1% of
the tile's: a chip tree of five levels over 32 clusters at the collector's
pace, three levels of adds in 25 cycles, uses about 40 of the 91 cycles on
adds alone. Against that, the requirement of 2,048 cycles an iteration is
met with the stand-in network and leaves 27 cycles, so the option buys
margin for a network that is not yet known. It moves every schedule of the
sweep engine, of which only the FMA slots, the lane spacing and the stencil
slots were worked out here, and it changes the tile's fixed summation order
and so every expected value of the model. As a change of the architecture it
also needs a design review before any RTL is written. It is the first
change to make if the chip's reduction round trip is found to exceed 91
cycles.

Option b is kept in reserve. Its first form gains 35 cycles with no new
range hazard and changes the top alone, so it would serve a network whose
round trip is known to lie between 91 and about 126 cycles. It changes the
numerics of the path that decides breakdown and the stop, and the top has
1,683 cells left under its ceiling of 34,000 (cluster-09). The options of c
are rejected for gains of 15 cycles or less.

6 Not checked
=============

- No option was built, so every gain is taken from the schedule and not
  from a bench run. Only the dependence of the iteration on L was measured.
- At a word period of 6 only the FMA slots, the lane spacing and the
  stencil slots were checked, by a short script. The plane read offsets,
  the line buffer, the halo fetch and the send timing were not worked out.
- The cell and area costs are estimates from register counts, not from
  synthesis. Power and static drop at a word period of 6 were not
  estimated beyond the ratio of busy slots.
- The numerics were compared on the workload problem alone. After about 100
  iterations the binary32 solve loses accuracy with every order (the true
  residual after 200 iterations ranged from 0.034 to 3.6 over the five
  orders), so that figure ranks none of them.
- Only seed 1 of the workload run was swept over L, on the RTL. The
  netlists were not simulated at other latencies.
