..
   ---------------------------------------------------------------------------
   flat-08.rst
   Flat timing and own checks of release 1.2
   ---------------------------------------------------------------------------

=====================================================
flat-08: own checks of tile-17 and cluster-15, passed
=====================================================

1 Run
=====

`make -k THREADS=14 reset-sim scan-sim slvt-share ir-sum flat-check` read
the sign-off netlists and parasitics of tile-17 and cluster-15, the layout
of release 1.1, at commit 7caba2f with only records changed since. Every
check passed::

   reset-sim passed: no control output unknown, with data inputs defined and unknown
   PASS: SLVT share 0.00% of cgt_tile is within 35%
   PASS: SLVT share 0.00% of cgt_cluster is within 35%
   PASS: the drops of cgt_tile and cgt_cluster add to at most 3% on every rail
   FLAT CHECK PASS

2 Results
=========

Every figure equals flat-07's, as the following table shows.

========================================= ============ ============ ==========
Figure                                    flat-07      flat-08      Limit
========================================= ============ ============ ==========
flat setup at SS (func)                   +34.4 ps     +34.4 ps     0
flat hold at FF (func and shift)          +2.8 ps      +2.8 ps      0
insertion at SS without derates           581.4 ps     581.4 ps     600 ps
skew at SS, midway                        72.3 ps      72.3 ps      100 ps
least tile port margin                    1.9 ps       1.9 ps       0
fixed latencies                           3 stages     3 stages     3 cycles
SLVT share                                0%           0%           35%
========================================= ============ ============ ==========

3 Not checked
=============

As in flat-07. The scan shift and the reset simulation ran on the same
final netlists as flat-07's.
