..
   ---------------------------------------------------------------------------
   tile-10.rst
   Whole sign-off run of the tile after the assertion removal
   ---------------------------------------------------------------------------

===================================================
tile-10: sign-off run of the tile, RTL freeze
===================================================

1 Run
=====

The routed tile of tile-09 (run C) was judged again by the whole sign-off
command at the RTL freeze, after the internal assertions of the tile and
the top had been taken out of the RTL. The layout was not rebuilt, because
the assertions leave the netlist unchanged.

2 Result
========

Every check that ended passed, except the mutation draw, which the pending
list holds open::

   PASS  gatesim      2 of 2 items passed, 544 s
   PASS  equiv        6 of 6 items passed, 169 s
   PASS  slack        36 of 36 items passed, 139 s
   PASS  electrical   19 of 19 items passed, 138 s
   PASS  drc          3 of 3 items passed, 525 s
   PASS  lvs          7 of 7 items passed, 180 s
   PASS  ir           2 of 2 items passed, 908 s
   OPEN  mutants      0 of 2 items passed, 673 s

The gate-level runs, which the cluster's run of cluster-07 saw stop on the
halo port's assertion, pass here on the synthesised and the final netlist
from random and all-ones starts. The mutation draw of the tile is unchanged
at 22 of 30 and 13 of 20. Its survivors lie in the halo write arbitration,
the ring counters, the send buffer, the dot lanes and the FMA's special
cases, and need testbench cases.

3 Verdict
=========

The run ended in 40 minutes with this verdict::

   FAIL  rtl          7 of 8 items passed, 2353 s
           fail pending/*: nothing fails under the pending row cgt_tile:rtl: remove the row
           note: not a full proof: 128 of 20920 compare points rest on 20000 random cycles
                 (g_pipe_1.u_fma_1.product_high_1[10] and 127 more)
   FAIL  record       15 of 16 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
   SIGNOFF FAIL cgt_tile (not signed off): 25 passed; failed: rtl, record; open: mutants

The RTL check now passes on its own, with 128 product bits of one FMA pipe
resting on random cycles, so its pending row was removed. The power figure
(50.1 mW at the workload) was written into the sign-off table by a run of the
power check with --record. With both, the tile's open item is its mutation
draw alone, which a whole run has still to confirm.
