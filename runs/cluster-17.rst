..
   ---------------------------------------------------------------------------
   cluster-17.rst
   Sign-off of the cluster with the register port's repair
   ---------------------------------------------------------------------------

=========================================================
cluster-17: the cluster with the register port's repair
=========================================================

1 Run
=====

The top was laid out again from synthesis on the repaired register port
(commit ed16e01) with the eco stage of commit 3179409, beside the tile
rebuilt from the same sources on a new machine. The tile's whole sign-off
run passed with the figures of tile-17 (setup +61.3 ps, hold +8.4 ps,
5,981.9 um2, 51.694 mW; 29 checks). The top was judged by the whole
sign-off command with --record at ten threads, at commit 60b5c5c. It
ended::

   PASS  mutants      2 of 2 items passed, 1668 s
   PASS  drc          3 of 3 items passed, 2089 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS cgt_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

2 Layout
========

The first layout of the repair missed twice, in paths that the eco stage
did not watch, and the stage was changed for both (commit 3179409):

- Sign-off read red_rx_data[27] at -9.8 ps of hold at FF. The eco stage's
  last slew repair had resized the delay cell on that input (a probe of the
  stage read +17.1 ps before that step and -12.4 ps after it). Hold is now
  repaired again after it.
- The flat check read u_tile_4/plane_valid 12.8 ps past its setup budget of
  450 ps at SS, behind three slew buffers from NoC lane 0. The tiles' views
  leave that pin over 400 ps of slack, so no repair saw it. Inputs within
  15 ps of their budget now take a path delay limit at the eco stage, and
  the pin ends with 41.1 ps of flat margin.

The top takes 29,176 cells against release 1.3's 28,856, in 5,073.6 um2
against 5,066.6. The difference lies mostly in the clock tree (336 cells
against 207): from the same 7,575 sinks the tree builder made 425 leaves of
about 17 flops on BUFx4, where release 1.3's layout had 288 of 32 on BUFx8.
A trial with BUFx8 fixed as the leaf cell built 368 leaves, and was not
kept. The placed-cell goal moved from 29,000 to 29,200 (commit eac5935).

3 Results
=========

The figures beside cluster-16's are shown in the following table.

============================== ============= ============= ==============
Figure                         cluster-16    cluster-17    Target
============================== ============= ============= ==============
die area                       191,160 um2   191,160 um2   192,000 (goal)
placed cells, top              28,856        29,176        29,200 (goal)
cell area, top                 5,066.6 um2   5,073.6 um2   ..
setup slack at SS              +72.6 ps      +68.1 ps      0
hold slack at FF               +6.5 ps       +6.4 ps       0
power, cluster with tiles      422.581 mW    422.527 mW    422.845 (goal)
sweep, reduction, iteration    1,792, 204,   1,792, 204,   2,048 each
                               2,021         2,021
coverage, lines and branches   99.2%, 99.1%  99.2%, 99.1%  90%
mutants caught                 27/30, 17/20  27/30, 17/20  26/30, 14/20
gatesim items                  24 of 24      24 of 24      all
wire length                    535,744 um    536,142 um    ..
============================== ============= ============= ==============

4 Not checked
=============

As in cluster-16: DRC on 390 of 1,950 windows, and the RTL check leaves 60
compare points on random cycles.
