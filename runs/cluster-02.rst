..
   ---------------------------------------------------------------------------
   cluster-02.rst
   Cluster placement and global route on the tile's views
   ---------------------------------------------------------------------------

========================================
cluster-02: placement and global route
========================================

1 Run
=====

The cluster top was built through global route with the tile's abstract and
timing views written from the tile's placed database (29,948 cells, before
its clock tree). The floorplan, grid and stage bands were those of
cluster-01. Synthesis took 100 ps of extra setup uncertainty, and met that
aim to 1 ps by its own estimate::

   [FLOW-040] 22752 cells, 6843 of them registers, area 76332.3; the clock
   of 1176 ps is missed by 1 ps

2 Results
=========

The placed and routed figures are shown in the following table. Timing is
with ideal clocks, 5% derates and 35 ps of setup uncertainty.

=========================== ============== ===============
Figure                      Placement      Global route
=========================== ============== ===============
cells (no taps)             27,752         27,752
cell area, um2              4,686          4,686
spine utilization, %        16.4           16.4
WNS at SS, ps               0 (+47.5)      0 (+27)
TNS at SS, ps               0              0
hold at FF, ps (no tree)    -6.6           -7
overflow                    ..             0
=========================== ============== ===============

The placed slack at each corner is shown in the following table.

====== ======== ======== ==========
Corner WNS, ps  TNS, ps  hold, ps
====== ======== ======== ==========
SS     +47.5    0        -5.8
TT     +233.1   0        -8.4
FF     +299.7   0        -6.6
====== ======== ======== ==========

The worst paths at SS lie in the scalar unit's FMA, the multiplier's first
stage and the adder stage, and none runs along the spine::

   u_scalar_unit.u_fma.a_0[27]      -> u_scalar_unit.u_fma.product_high_1[34]  47.5
   u_scalar_unit.u_fma.b_0[26]      -> u_scalar_unit.u_fma.product_low_1[34]   47.7
   u_scalar_unit.u_fma.subtract_2   -> u_scalar_unit.u_fma.sum_3[66]           48.5

3 Congestion
============

Global routing ended without overflow, which closes the design review's
DR-11 for this RTL. The usage by layer is shown below. The tightest gcell
lies beside the scalar unit and the register port::

   Layer   Resource   Demand   Usage (%)
   M2      1662489    147465    8.87%
   M3      1773555    206099   11.62%
   M4      1374390    249113   18.13%
   M5      1020401     20436    2.00%
   M6       756017     59486    7.87%
   M7      2487387    216701    8.71%
   [GRT-9011] Tightest area (233.7, 143.6) (236.0, 145.9) um: 106% of what
   detailed routing can fill; 0.0% of the die is above 100%.

4 Clock tree
============

The first version of the tree was run on the same views and is not usable.
The tile views come from before the tile's tree, so each tile clock pin
loads 2.09 pF, and the tree reached 2.6 ns of slew at those pins, 1.27 to
1.47 ns of latency at the top's registers and -0.213 ns of hold. The tree
needs the tile's views from after its own clock tree.

5 Not checked
=============

The early sign-off run passed lock, placement, exceptions and constrained,
but its sdc check failed for want of port entries in the sign-off
configuration (scan ports in both modes, every port in shift, the drivers of
the clocks and resets). Detailed routing was not run.
