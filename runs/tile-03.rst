..
   ---------------------------------------------------------------------------
   tile-03.rst
   First placement of the tile RTL
   ---------------------------------------------------------------------------

====================================
tile-03: first placement of the tile
====================================

1 Run
=====

The tile RTL at FMA_PIPES = 2 was synthesized at SS with LVT and RVT cells,
swapped to scan flops after the floorplan, placed, stitched into two chains,
repaired and legalized. Timing was then read at SS, TT and FF with the
functional constraints as sign-off reads them, with ideal clocks and wires
estimated from the placement::

   corner     wns_ps     tns_ps    hold_ps  endpoints
   SS           74.8        0.0       -5.8          0
   TT          314.4        0.0       -8.4          0
   FF          375.5        0.0       -8.2          0

Setup is met at SS with 75 ps to spare, against the 59 ps that a placed tile
may miss by. The worst paths lie inside the FMA pipes (the sum to the leading
zero count of u_fma_0). The hold figures rest on ideal clocks and are repaired
behind the clock tree (tile-04).

2 Utilization
=============

The floorplan check failed on utilization::

   utilization_pct          64.0
   FAIL utilization 64.0% of the core, planned 54.0% within 5.0 points

The plan's 54% assumed about 25,000 cells in 3,320 um2. The tile's growth
from synthesis to placement is shown in the following table.

========================== ======== ============ ==============
Step                       Cells    Cell area    Utilization
                                    (um2)        (%)
========================== ======== ============ ==============
plan                       25,000   3,320        54.0
synthesis                  27,935   4,075        59.3
floorplan, scan flops      27,928   4,562        63.0
global placement           29,828   4,727        64.1
legal placement            29,786   4,725        64.1
========================== ======== ============ ==============

The RTL has 12% more cells than planned, and its cells are larger on average.
Each scan flop (SDFHx1, 0.365 um2) is 0.073 um2 larger than the flop it
replaces, which adds 487 um2 for 6,682 flops. At 132 x 109 um the tile
therefore starts at 63%, not 54%. Holding 54% would need about 16,700 um2 of
core, for example 132 x 127 um, which makes the cluster 36 um taller.

No fix was made in the flow, because the outline is fixed by the
specification. The floorplan check keeps failing until the outline or the
planned utilization is changed.

3 Not checked
=============

Routability at 64% is not yet shown by a routed tile. The clock tree, hold,
the static drop and the port budgets at the top level were not checked in
this run.
