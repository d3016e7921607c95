..
   ---------------------------------------------------------------------------
   tile-05.rst
   First routing and static drop of the tile
   ---------------------------------------------------------------------------

===========================================
tile-05: first routing and drop of the tile
===========================================

1 Run
=====

The tile was routed on M2 to M6 from its clock tree database, with one round
of setup and hold repair on global routes, and filled. The static drop was
then estimated at TT from an input activity of 0.2, with 3 mW for each plane
SRAM and 2 mW for the halo SRAM, fed from the M6 straps that are the tile's
supply pins.

2 Faults and fixes
==================

The first detailed route ended with two spacing faults on M4::

   violation type: Metal Spacing
       srcs: inst:u_plane_p.u_macro inst:u_plane_r.u_macro
       bbox = (41.4520, 0.0000) - (41.4720, 42.0000) on Layer M4

Neighbouring SRAM pairs stood back to back 0.02 um apart, which is what
rounding to the site grid left. Their obstructions are wide M4, and M4 needs
0.072 um beside wide metal. The pairs now stand at least 0.08 um apart, as the
specification's row width assumes, and the floorplan check fails a gap under
0.072 um.

The drop was 0.89% of the supply with M5 straps every 2.88 um, close to the
1% that the tile may take. The worst cells sat beside the west edge just above
the SRAM row. With M5 straps every 2.16 um the drop fell to 0.76% on VDD, and
the tile still routed without a fault::

   Net              : VDD
   Percentage drop  : 0.76 %
   Net              : VSS
   Percentage drop  : 0.71 %

3 Figures
=========

The figures before and after the two fixes are shown in the following table.

==================================== ============ ============
Figure                               Before       After
==================================== ============ ============
router faults                        2            0
static drop, VDD (%)                 0.89         0.76
static drop, VSS (%)                 0.89         0.71
cells                                32,429       32,273
utilization (%)                      65.7         65.7
worst setup slack at SS (ns)         0.051        0.042
worst hold slack at FF (ns)          0.010        0.007
total wire (um)                      not read     260,370
==================================== ============ ============

4 Not checked
=============

The slacks rest on wires estimated from the global routes, not on extracted
parasitics. The drop rests on an assumed activity, not on the workload that
sign-off uses, and no GDS, DRC deck or LVS was run.
