..
   ---------------------------------------------------------------------------
   cluster-04.rst
   The cluster at 612 x 296 um on the new tile views
   ---------------------------------------------------------------------------

==============================================
cluster-04: the 612 x 296 um cluster outline
==============================================

1 Run
=====

The cluster top was built from synthesis through global route on the views
of the routed 142 x 119 um tile (tile-07). Columns are spaced so that every
tile origin lies on 0.432 um in x, the common grid of the sites and the 48 nm
tracks. The south row stands at 4.32 um and the north row is asked for at
the nearest 2.16 um line to a 50 um spine::

   spine 49.50 um, channel 11.792 um, west margin 4.320 um

2 Faults and fixes
==================

place_macro moved the north row from 172.800 to 172.816 um, to put the
mirrored tiles' M4 pins on the top's tracks. A 119 um tile mirrored about x
cannot have both its origin and its pins on the 48 nm grid, because 119 um is
8 nm over a whole number of tracks. The cluster check now holds the south
origins to both grids, every origin's x to both grids, and every tile pin to
a top track, which all pass.

The check first failed on every tile scan input::

   FAIL scan_in[3] does not reach u_tile_1/scan_in[1]

The placer had buffered these inputs with delay cells (HB1xp67), which the
check did not follow. It now follows them like buffers.

3 Figures
=========

The figures of cluster-03 and of this run are shown in the following table.

================================== ============ ============
Figure                             cluster-03   cluster-04
================================== ============ ============
outline, um                        572 x 276    612 x 296
channel, um                        11.856       11.792
cells placed                       28,195       29,339
spine utilization (%)              16.4         15.7
placed WNS at SS, ps               +76.9        +37.2
setup slack at global route, ns    not read     0.031
overflow at global route           0            0
================================== ============ ============

Placed timing with the sign-off constraints was as follows::

   corner     wns_ps     tns_ps    hold_ps  endpoints
   SS           37.2        0.0       -7.6          0
   TT          241.7        0.0       -6.9          0
   FF          302.9        0.0       -9.6          0

Global routing used at most 17.5% of any layer (M4)::

   [INFO GRT-9011] Tightest area (249.7, 155.0) (251.9, 157.3) um: 113% of
   what detailed routing can fill; 0.1% of the die is above 100%.

4 Not checked
=============

The worst paths at SS lie in the scalar unit, as in cluster-02. The hold
figure before the tree (-0.20 ns at FF) comes from the virtual tree and is
repaired behind the tree.
