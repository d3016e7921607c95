..
   ---------------------------------------------------------------------------
   cluster-01.rst
   First cluster floorplan, stage regions and spine grid
   ---------------------------------------------------------------------------

=====================================
cluster-01: floorplan and spine grid
=====================================

1 Run
=====

The cluster top was built from synthesis through global route with the
cluster RTL of the day and a stand-in tile abstract (a 132 x 109.08 um block
with registered ports and no clock tree), because the tile's own views were
not yet built. Tiles, channels, pins and the grid were as in the
specification, section 8.2.

2 Stage placement
=================

Without regions the placer put every psum stage next to the collector in the
middle of the spine, and the scalar stage of column 3 in column 2. The tile
to stage hop of tiles 0, 3, 4 and 7 was then about 200 um, and the long run
along the spine no longer went stage to stage. Each column now has an 8 um
band across the middle of the spine under its tiles, which holds its psum,
scalar, control and reset stages. A band spanning the whole spine height
failed, since the placer treats regions as fences::

   [ERROR GPL-0301] Utilization 181.170 % exceeds 100% in region top-level.

The median x of the stages before and after the bands is shown in the
following table (columns 0 to 3 span 4 to 136, 148 to 280, 292 to 424 and
436 to 568 um).

================= ============== =============
Stage             Without bands  With bands
================= ============== =============
u_spine_psum_0    256            126
u_spine_psum_3    293            454
u_spine_psum_7    297            454
u_spine_scalar_3  394            491
================= ============== =============

3 Spine grid
============

The static drop of the top's own cells (33 mW at TT with the default
activity) was analyzed with feed points at the crossings of M8 straps taken
every 50 um for each net. The first grid, the tile's M5 and M6 straps and M7
straps 0.544 um wide, dropped 2.4% under the collector and the psum stages,
where the cells are densest. A feed on every M7 strap every 2 um still left
1.2%, so half the drop was below M7. The results are shown in the following
table.

===================================== ========= ============ ============
Grid (M5 pitch, M6 pitch, M7 width)   Drop, %   Drop with    Setup slack
                                                dense feeds  placed, ns
===================================== ========= ============ ============
2.88, 4.32, 0.544 um                  2.37      1.18         0.053
1.44, 4.32, 0.544 um                  1.63      0.71         0.070
2.88, 2.16, 0.544 um                  1.79      0.92         0.038
1.44, 2.16, 1.0 um                    1.18      0.60         0.050
===================================== ========= ============ ============

The last grid was kept. It leaves global routing at 10% of capacity.

4 Not checked
=============

The tiles' current was left out. The analysis read the stand-in abstract,
whose supply pins are not joined at their ends, so the tool's drop over the
tiles was not meaningful. Estimated by hand, 60 mW a tile over 132 x 109 um
drops about 4 mV (0.6%) along 1 um M7 straps fed every 50 um, on top of the
tile's own drop.
