..
   ---------------------------------------------------------------------------
   cluster-16.rst
   Sign-off of the cluster of release 1.3
   ---------------------------------------------------------------------------

================================================================
cluster-16: the cluster with the repair against flat timing
================================================================

1 Run
=====

The top rebuilt from its eco stage at commit 56ecb47 (the eco stage of
run gap-03, with its pads of the top's outputs), with the tile of tile-17
unchanged, was judged by the whole sign-off command with --record at
fourteen threads, at commit 5a6b92b. It ended::

   PASS  drc          3 of 3 items passed, 1320 s
   PASS  mutants      2 of 2 items passed, 976 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS cgt_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A whole run on the first layout of the change (commit 7d5479b, 29,116
cells) was stopped during its DRC, after 28 checks had passed, once the
stage's own pads of the top's outputs had been found to take 260 cells
fewer (run gap-03); its figures are not recorded.

The tile's GDS in the build folder was streamed again from the same DEF by
the first make of the top; the file that tile-17 judged, equal in all but
its time stamps, was put back before this run, and the levels check passed
on it.

2 Results
=========

runs/signoff.csv moved on the cluster's cell area, hold and setup slack,
power and wire length. The figures beside cluster-15's:

============================== ============= ============= ==============
Figure                         cluster-15    cluster-16    Target
============================== ============= ============= ==============
die area                       191,160 um2   191,160 um2   192,000 (goal)
placed cells, top              28,680        28,856        29,000 (goal)
cell area, top                 5,047.8 um2   5,066.6 um2   ..
setup slack at SS              +72.6 ps      +72.6 ps      0
hold slack at FF               +6.7 ps       +6.5 ps       0
power, cluster with tiles      422.580 mW    422.581 mW    422.845 (goal)
sweep, reduction, iteration    1,792, 204,   1,792, 204,   2,048 each
                               2,021         2,021
coverage, lines and branches   99.2%, 99.1%  99.2%, 99.1%  90%
mutants caught                 27/30, 17/20  27/30, 17/20  26/30, 14/20
gatesim items                  24 of 24      24 of 24      all
wire length                    535,039 um    535,744 um    ..
============================== ============= ============= ==============

3 Not checked
=============

As in cluster-15: DRC on 390 of 1,950 windows, and the RTL check leaves 60
compare points on random cycles.
