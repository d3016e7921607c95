..
   ---------------------------------------------------------------------------
   flat-10.rst
   Flat timing and own checks with the register port's repair
   ---------------------------------------------------------------------------

=====================================================
flat-10: own checks of the tile and cluster-17, passed
=====================================================

1 Run
=====

``make -k THREADS=14 reset-sim scan-sim slvt-share ir-sum flat-check``
read the sign-off netlists and parasitics of the tile's run and cluster-17
at commit 60b5c5c, in 82 s. Every check passed::

   reset-sim passed: no control output unknown, with data inputs defined and unknown
   PASS: SLVT share 0.00% of cgt_tile is within 35%
   PASS: SLVT share 0.00% of cgt_cluster is within 35%
   PASS: the drops of cgt_tile and cgt_cluster add to at most 3% on every rail
   FLAT CHECK PASS

The scan shift passed on both chains of the tile and all 19 of the cluster.

On the first layout of the repair, read on the flow's own extraction, the
flat check failed on u_tile_4/plane_valid, 12.8 ps past its setup budget
at SS in func and shift (cluster-17, section 2).

2 Results
=========

========================================= ============ ============ ==========
Figure                                    flat-09      flat-10      Limit
========================================= ============ ============ ==========
flat setup at SS (func)                   +34.5 ps     +33.3 ps     0
flat hold at FF (func and shift)          +6.5 ps      +6.4 ps      +5 ps
insertion at SS, latest without derates   581.4 ps     577.7 ps     600 ps
skew at SS over every flop, midway        72.0 ps      75.0 ps      100 ps
least tile port margin, hold at FF        7.8 ps       5.3 ps       5 ps
least tile port margin, setup at SS       41.6 ps      40.9 ps      5 ps
partial-sum and scalar latencies          3 stages     3 stages     3 cycles
drop sum, VDD and VSS                     0.954%,      0.954%,      3%
                                          0.891%       0.891%
SLVT share, each level and in all         0%           0%           35%
========================================= ============ ============ ==========

The least tile port margin on hold is u_tile_3's, on an input at FF. The
eco stage's class margins are those set by the rule of the specification's
section 4.6.1 on the first layout of release 1.3; on this layout the rule
was not applied again.

3 Not checked
=============

TT was timed in func only, and is not judged.
