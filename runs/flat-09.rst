..
   ---------------------------------------------------------------------------
   flat-09.rst
   Flat timing and own checks of release 1.3
   ---------------------------------------------------------------------------

=====================================================
flat-09: own checks of tile-17 and cluster-16, passed
=====================================================

1 Run
=====

``make -k THREADS=14 reset-sim scan-sim slvt-share ir-sum flat-check``
read the sign-off netlists and parasitics of tile-17 and cluster-16 at
commit 5a6b92b, in 69 s. The flat check now holds +5 ps of flat hold on
every path and 5 ps of margin on every tile port at the judged corners in
both modes (commit 9cbe47d). Every check passed::

   reset-sim passed: no control output unknown, with data inputs defined and unknown
   PASS: SLVT share 0.00% of cgt_tile is within 35%
   PASS: SLVT share 0.00% of cgt_cluster is within 35%
   PASS: the drops of cgt_tile and cgt_cluster add to at most 3% on every rail
   FLAT CHECK PASS

The scan shift returned each chain's 128 bits after exactly as many cycles
as the chain has flops, on both chains of the tile and all 21 of the
cluster.

On the flat reports of release 1.2 (flat-08) the same check failed, as it
must: flat hold +2.828 ps at FF in func and shift, under 5 ps, and 44 port
buses of the tiles within 5 ps of their budgets, the worst u_tile_6's
plane_sel[0] at 1.9 ps on input hold at FF.

2 Results
=========

========================================= ============ ============ ==========
Figure                                    flat-08      flat-09      Limit
========================================= ============ ============ ==========
flat setup at SS (func)                   +34.4 ps     +34.5 ps     0
flat hold at FF (func and shift)          +2.8 ps      +6.5 ps      +5 ps
insertion at SS, latest without derates   581.4 ps     581.4 ps     600 ps
skew at SS over every flop, midway        72.3 ps      72.0 ps      100 ps
least tile port margin, hold at FF        1.9 ps       7.8 ps       5 ps
least tile port margin, setup at SS       39.4 ps      41.6 ps      5 ps
partial-sum and scalar latencies          3 stages     3 stages     3 cycles
drop sum, VDD and VSS                     0.954%,      0.954%,      3%
                                          0.891%       0.891%
SLVT share, each level and in all         0%           0%           35%
scan chains shifted                       21           21           every one
========================================= ============ ============ ==========

The worst hold paths at FF are inner paths of the top now (u_spine_status_3
to u_spine_psum_7, +6.5 ps; NoC lane entries, +7.1 ps); the east halo
link's outputs, at +2.8 ps in flat-08, are at +7.7 ps and more. The least
tile port margin is u_tile_2's, on input hold at FF.

3 Not checked
=============

TT was timed in func only, and is not judged.
