..
   ---------------------------------------------------------------------------
   clock-01.rst
   Clock plan trials for the three-pipe outline
   ---------------------------------------------------------------------------

=================================================
clock-01: clock trials before the first tree
=================================================

1 Run
=====

The three-pipe tile and the taller cluster add wire to the clock, which
already reached 581.1 ps of its 600 ps at two pipes (flat-04). Before the
first signed-off tree, the tile tree, the clock entry and the trunk were
tried on trial builds of the 142 x 133 um tile and the 612 x 324 um cluster
(tree step and final stage, the layout tool's figures, late arrival at SS),
and the trunk again on the 151 x 125 um tile. None of these builds was
signed off.

2 Results
=========

The tile tree was built from the same placement with the buffer sets and
options of the following table. None gained more than 10 ps, so the tile
keeps the tree builder's defaults of the flow.

================================================ ========= ===============
Tile tree                                        worst     registers
================================================ ========= ===============
BUFx4 to BUFx12, as the flow                     276.5 ps  254.8-268.8 ps
adding BUFx16f and BUFx24, BUFx24 root           276.1 ps  253.9-268.8 ps
the same, clusters of 30 within 60 um            276.3 ps  251.1-269.1 ps
clusters of 30 within 60 um alone                270.9 ps  248.6-263.5 ps
BUFx12 to BUFx24, buffers 60 um apart            266.0 ps  245.1-260.6 ps
================================================ ========= ===============

The clock entry and the trunk were tried at the top, as the following table
shows. The entry buffer at the pin took 45 ps off the tile pins and was
kept. The trunk with a non-default rule was routed at the layer's own width
along every net, 30 ps slower than the tree step had priced it, and left the
top's registers 43 ps ahead of the tiles'. The trunk therefore keeps its
layers' own width, and its hops stay at 150 um, since 100 um hops were
slower and cost about 400 cells.

======================================================== =========== ======== ========
Top clock (tree step, or final stage where marked)       tile pins   skew     cells
======================================================== =========== ======== ========
entry buffer at the spine's west end (tree step)         358.1 ps    33.8 ps  ..
entry buffer at the pin (tree step)                      312.8 ps    37.4 ps  ..
trunk with the non-default rule, 151 um tile (final)     340.7 ps    75.2 ps  31,697
trunk at the layers' width, 150 um hops (final)          343.6 ps    36.7 ps  32,320
trunk at the layers' width, 100 um hops (final)          352.7 ps    35.5 ps  32,700
======================================================== =========== ======== ========

3 Not checked
=============

These figures come from the layout tool's estimates and extraction, not
from sign-off or flat timing; flat-05 judges the plan that was kept.
