..
   ---------------------------------------------------------------------------
   sizing-01.rst
   Choice of FMA_PIPES from the cell counts
   ---------------------------------------------------------------------------

================================
sizing-01: choice of FMA_PIPES
================================

1 Run
=====

The tile RTL was synthesised at SS with LVT and RVT cells at each accepted
setting of FMA_PIPES, and its unit test run at each (bit-exact to the model,
with all four sides as boundaries and with the tile looped onto its own
ports). The placed count at FMA_PIPES = 2 comes from tile-03. The other
placed counts are estimates, scaled by the same growth from synthesis to
placement (1.20, scan swap, taps and repair). The counts are shown in the
following table::

   FMA_PIPES  synthesis  placed      sweep_cycles  iteration (est.)
   1          20,529     24,600 (e)  4,096         4,333
   2          24,759     29,652      2,048         2,279 (bench)
   3          31,600     37,900 (e)  1,792         2,030

2 Decision
==========

The plan sets FMA_PIPES at the setting whose placed count comes nearest
25,000 cells a tile, which by the counts alone would be 1. One pipe doubles
the sweep to 4,096 cycles, which misses the specification's goals of 2,048
cycles a sweep and 2,304 an iteration, so the setting is excluded. FMA_PIPES
stays at 2, the nearest setting that meets the goals, with a tile about 19%
above the 25,000-cell estimate. The growth comes from the scan flops and a
datapath larger than the plan's estimate, and it is the reason for the
larger tile outline in the specification.

3 Not checked
=============

The placed counts at FMA_PIPES 1 and 3 were not measured by a placement run.
The cluster-level bench ran only at FMA_PIPES = 2.
