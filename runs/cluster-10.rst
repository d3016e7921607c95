..
   ---------------------------------------------------------------------------
   cluster-10.rst
   First sign-off of the cluster at FMA_PIPES = 3
   ---------------------------------------------------------------------------

===============================================
cluster-10: the cluster at three pipes, first run
===============================================

1 Run
=====

The cluster top (612 x 324 um) was built with the tiles of tile-13 and
judged by the whole sign-off command with --record at commit 7188f80, side
by side with tile-13. It ended SIGNOFF FAIL with 27 checks passed::

   FAIL  electrical   13 of 19 items passed
         fail slew/func/SS: 21 pins over; worst u_tile_4/halo_far_rx_data[4] 0.4232 ns (at most 0.2332)
   FAIL  levels       0 of 1 items passed
         fail cgt_tile: no run of its own has judged this GDS

Setup was +104.3 ps and hold +10.5 ps; the goals passed (outline 1.89,
iteration 2,021 cycles), as did DRC on 410 of 2,046 windows (75 minutes),
the drop and the mutation draws. The top placed 32,202 cells.

2 Causes and fixes
==================

Twelve of the 21 slew misses were the far inputs of u_tile_4, the
north-west tile, which are tied. The placer's buffer of that constant net
was made legal in the clock entry rows at the north-west corner and drove
all twelve pins along the north margin. The entry rows are now blocked until
the tree step puts the entry buffer there (commit ea0f61c). The other nine,
at SS alone, were within 15 ps of their limit.

The levels check found no passing run of the tile, since tile-13 failed.

At the final stage the tile clock pins were reached 35 ps later than the
tree step had foretold (347.8 ps against 313 ps), and the top's registers
ended 43 ps ahead of the tiles' on average. Every net of the trunk was
routed with the non-default rule tapered to the layer's own width along
its whole length, so the three-times-wide wires that the tree step priced
were never built. The trunk now keeps its layers at their own width, and
the tree step balances against the wires as routed (commit 812f669); a
trial build gave a final skew of 37 ps in place of 75.

Two causes of delay cells found in the cell count of this layout (run
cells-01) were removed: the free scan enable's input delay now counts from
the mean clock arrival (commit a9d54fc), and the route stage's setup repair
goes behind the deferral of the level crossings' hold (commit 6c1bf21).

3 Not checked
=============

Flat timing did not run on this layout, which was rebuilt for the fixes.
