..
   ---------------------------------------------------------------------------
   tile-07.rst
   The tile at 142 x 119 um, placement to routing
   ---------------------------------------------------------------------------

=========================================
tile-07: the 142 x 119 um tile outline
=========================================

1 Run
=====

The tile was floorplanned at 142 x 119 um, as the specification now gives,
and built through legal placement, the checks of every landing, the clock
tree, routing and the abstract. The netlist was that of tile-06.

2 Faults and fixes
==================

Legal placement first failed on endcaps under a keep-out::

   [WARNING DPL-9532] 312 of them are fixed and lie under a placement blockage,
   first PHY_EDGE_ROW_1_7_Left_388.

The strip east of the SRAM row is now 17.5 um wide, more than the 14 um that
a row piece needs for its tap, so the tap step filled it with rows while the
floorplan still blocked it. The strip is no longer blocked. It holds the far
port's registers beside their pins.

The floorplan check then failed on cells in two pin channels::

   FAIL rebuffer3219 (BUFx2_ASAP7_75t_R) lies in the pin channel at x 58.300
   FAIL rebuffer1702 (INVx1_ASAP7_75t_R) lies in the pin channel at x 99.880

These are buffers of the timing-driven placer, which lay up to 0.08 um inside
a channel edge before legalization. The global stage is now legalized after
the scan stitch, so the checks of every landing read legal positions. The
check also holds the far-edge pins to the strip east of the SRAM row.

3 Figures
=========

The figures of tile-06 at 132 x 109 um and of this run are shown in the
following table.

================================== ============ ============
Figure                             tile-06      tile-07
================================== ============ ============
utilization at floorplan (%)       63.0         53.7
utilization placed, check (%)      64.1         54.7
utilization routed (%)             65.6         56.0
placed WNS at SS, ps               +58          +57.0
clock insertion at SS, ps          208 to 216   217 to 228
hold buffers, clock tree step      1,520        1,518
cells routed                       32,365       32,649
setup slack routed at SS, ns       0.017        0.038
hold slack routed at FF, ns        0.009        0.009
router faults                      0            0
wire, um                           not read     255,288
================================== ============ ============

Placed timing with the sign-off constraints was as follows::

   corner     wns_ps     tns_ps    hold_ps  endpoints
   SS           57.0        0.0       -8.9          0
   TT          322.6        0.0      -10.1          0
   FF          373.5        0.0      -12.6          0

The clock tree builder reported::

   [INFO CTS-0901]  Latency 217.4 - 227.5 ps, skew 10.1 ps, largest slew at a
   register 37.5 ps, wire 8266 um

4 Not checked
=============

The routed slacks rest on global-route estimates, not on extracted
parasitics. The static drop was not run again on the new outline.
