..
   ---------------------------------------------------------------------------
   cluster-15.rst
   Sign-off of the cluster of release 1.2
   ---------------------------------------------------------------------------

=======================================================
cluster-15: the cluster with its new cases, signed off
=======================================================

1 Run
=====

The top of release 1.1 (layout of commit 0d1ff48, sources unchanged) was
judged by the whole sign-off command with --record at ten threads, at
commit 7caba2f, after tile-17 had passed, with the cluster bench's new
cases of bench-03. It ended::

   PASS  mutants      2 of 2 items passed, 1403 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS cgt_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first whole run at the same commit started before tile-17 and ended
SIGNOFF FAIL with 28 checks passed and the levels check failed::

   FAIL  levels       0 of 1 items passed, 0 s
           fail cgt_tile: no run of its own has judged this GDS

The tile's GDS had been streamed again from the same DEF when the stamps
were refreshed, so tile-16 had judged the earlier file. That run also read
the cluster's power without the tiles' (9.03 mW). The run above, after
tile-17 had judged the new GDS, passed.

2 Results
=========

Every figure outside the bench equals cluster-14's, as the following table
shows. The cluster's power moved from 422.562 to 422.580 mW, with the
tile's own power (51.694 mW from its bench, against 51.692).

============================== ============= ============= ==============
Figure                         cluster-14    cluster-15    Target
============================== ============= ============= ==============
die area                       191,160 um2   191,160 um2   192,000 (goal)
placed cells, top              28,680        28,680        29,000 (goal)
setup slack at SS              +72.6 ps      +72.6 ps      0
hold slack at FF               +6.7 ps       +6.7 ps       0
power, cluster with tiles      422.562 mW    422.580 mW    422.845 (goal)
sweep, reduction, iteration    1,792, 204,   1,792, 204,   2,048 each
                               2,021         2,021
coverage, lines and branches   99.1%, 98.7%  99.2%, 99.1%  90%
mutants caught                 26/30, 16/20  27/30, 17/20  26/30, 14/20
gatesim items                  24 of 24      24 of 24      all
============================== ============= ============= ==============

3 Not checked
=============

As in cluster-14: DRC on 390 of 1,950 windows, and the RTL check leaves 60
compare points on random cycles. Of the draw's survivors, next_read[2],
start_count[2], the spine port's granting and the deciding reset rest on
reading the RTL; only start_count[2] is proved equal (bench-03, section 4).
