..
   ---------------------------------------------------------------------------
   design_review.rst
   Faults found in the plan and their fixes
   ---------------------------------------------------------------------------

=====================================
jayapura-cgt cluster: design review
=====================================

1 Scope
=======

The plan was reviewed before design work by reads that had only the
requirements and the plan. Each read worked concrete cases through the plan
and recomputed its budgets. A second review of the plan and the requirements
added the cases R2-1 to R2-5. The fixes below are part of the specification
and the interface specification. Each row names the testbench run or the
flow run that covers the case. The runs are listed in the testbench's own
description.

2 Findings
==========

The findings, their severity, the fix and the covering run are given in the
following table.

======= ======== ======================================== ======================================== ===================================
Id      Severity Failing case                             Fix                                      Covered by
======= ======== ======================================== ======================================== ===================================
DR-1    serious  With x0 = 0 the host skips HALO and      HALO sends a selected plane (x or r).    bench runs workload (x0 = 0) and
                 RESIDUAL, and INIT waits at point (0,0)  With CTRL.X0_ZERO set the solve runs     general_x0 (HALO on x, RESIDUAL)
                 of every tile for a boundary of r that   HALO on r before INIT.
                 nobody sent.
DR-2    serious  After a stop about 30 of 40 points of    On a stop each ring discards the points  bench run neighbours (two solves
                 the last sweep stay in each west and     still owed by the last sweep, and done   without a reset)
                 east ring, so the next solve's HALO      waits until every tile is drained
                 producer runs out of credits, or         (see also R2-1).
                 RESIDUAL reads stale w as halo.
DR-3    serious  Ports with no neighbour (far ports, the  A boundary bit for every tile port and   every bench run (far ports); runs
                 outer links of the end clusters, links   cluster link: it reads zero, drops its   general_x0 (both links boundaries)
                 in loop-back) never get credits, so the  sends and needs no credit.               and neighbours (both connected)
                 first send stalls.
DR-4    serious  A neighbour cluster resets alone. The    A link-up level in each direction.       bench runs link_reset and
                 running side keeps credits for a buffer  Credits are granted only after the       core_reset
                 that the reset emptied, or waits for     partner is up, and both sides clear
                 credits that were dropped.               their counters and buffers while it is
                                                          down (see also R2-2).
DR-5    serious  A NoC load at one beat a cycle needs 8   noc_in_ready and noc_out_valid are low   bench run noc
                 plane writes in 8 cycles while a sweep   during a solve, and a start waits for
                 uses 2, and a start written at the       the programmed transfer (see also R2-3).
                 load's tail overtakes its last words.
DR-6    minor    With synchronous resets noc_in_ready     Superseded by R2-4: handshake outputs    port assertions in every bench run;
                 stays high up to a cycle after rst_n     are driven low from flops first, and     runs core_reset and reg_reset
                 falls, so a beat completes on the edge   the logic behind them is reset one edge
                 that resets the logic behind it.         later.
DR-7    minor    At breakdown a is infinite, x turns to   A non-finite a or b is never broadcast.  bench run breakdown (b = 0)
                 NaN, and the solve overwrites x up to    The solve stops with BREAKDOWN and x
                 the iteration limit.                     keeps the last finite iterate.
DR-8    serious  At FMA_PIPES = 3 a point issues every 3  The stencil has ceil(4 / cycles a        FIGURE sweep_cycles of the workload
                 cycles, but four stencil adds on one     point) adders. Three pipes still issue   at FMA_PIPES = 2; the tile unit
                 adder need 4.                            a word every 7 cycles, not 6, because    test at FMA_PIPES 1, 2 and 3
                                                          of the lane dependence.                  (sweeps of 4,096, 2,048 and 1,792
                                                                                                   cycles, bit-exact to the model)
DR-9    serious  An iteration at FMA_PIPES = 2 takes the  None within six planes at FMA_PIPES = 2: FIGURE iteration_cycles and
                 sweep plus the scalar gap, 2,274 cycles, every update needs the scalars of the    reduction_cycles of the workload
                 against the 2,048 of the requirements.   sweep before, and the gap took the       (cluster-12); run margin-01
                                                          iteration to 2,279 cycles. FMA_PIPES = 3
                                                          brings the sweep to 1,792 and the
                                                          iteration to 2,021 cycles, within 2,048
                                                          for a chip reduction round trip of up to
                                                          91 cycles.
DR-10   serious  Six SRAMs of 16.72 um in three facing    Pin channels of about 8 um. At FMA_PIPES floorplan check in CI
                 pairs need 124.3 um, wider than the      = 3 the tile is 151 x 125 um, 54% at the
                 planned 125 um tile with any margin.     floorplan, made wider rather than taller
                                                          so that the pin wires across it stay
                                                          short.
DR-11   serious  In a 25 um spine about 706 nets cross    NoC lane c has its pins under column c   global route of the top, congestion
                 the middle against about 680 tracks.     and its registers in that column's part  map in the run record
                                                          of the spine. The spine is 50 um.
DR-12   minor    The cell tables leave out the spine      Both are in the tables. FMA_PIPES is     cell counts at synthesis and after
                 stages and the hold buffers on 586 SRAM  set from the placed count.               placement in the run table
                 inputs a tile, so the placed total
                 lands about 11% over.
R2-1    serious  Clusters receive the final sums in       A ring discards exactly the points owed  bench run neighbours: the neighbour
                 different cycles. A cluster that         by the sweep before the stop, less       sends the next solve's first sweep
                 restarts first sends its next HALO       those taken by the aborted front, and    before the cluster reports DONE
                 points, and a cluster that stops later   keeps every later point for the next
                 discards them while it empties its       solve.
                 rings, so its next INIT waits forever.
R2-2    serious  A neighbour cluster is reset after it    While a partner is down, the link        bench run link_reset
                 has sent points into this cluster's      empties the edge tiles' rings on that
                 edge-tile rings. The stale points are    side and clears their credits. A
                 later read as halo, or the running       running solve ends with LINK_LOST, and
                 solve waits for sums that never come.    a start with a link down runs nothing.
R2-3    serious  The host writes START while an unload    START waits until every transfer has     bench run noc (unload held by
                 is held by noc_out_ready. noc_out_valid  finished, the last unload word           noc_out_ready while START is
                 would fall with a word waiting, and the  accepted.                                written)
                 rest of the unload would come from the
                 next solve.
R2-4    serious  Gating the handshake outputs with an     Each domain synchronises the assertion   port assertions in every run; runs
                 asynchronously asserted reset lets the   of its reset as well as the release.     core_reset and reg_reset with the
                 outside sample ready high, or inside its Handshake outputs are driven low from    reset pins moved between edges
                 setup window, on the edge that resets    flops at the first edge, and the logic
                 the logic behind it.                     behind them is reset one edge later.
R2-5    serious  Budgets against the clk port ignore the  Port budgets count from the mean clock   sign-off timing (port budgets and
                 550 ps of insertion at the port          arrival at the port registers. The       port skew); the integration notes
                 registers, so an output budget is 49 ps  integration notes require the chip's     state the latency that the chip
                 short before any logic.                  registers on these links to be clocked   must provide
                                                          at that latency.
======= ======== ======================================== ======================================== ===================================
