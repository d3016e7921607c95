..
   ---------------------------------------------------------------------------
   cluster-05.rst
   The cluster's clock trunk and tile tree
   ---------------------------------------------------------------------------

=========================================
cluster-05: clock trunk and tile tree
=========================================

1 Run
=====

The clock tree of the 612 x 296 um cluster (cluster-04) was built in
several ways and timed at SS. Arrivals are late arrivals with the 5%
derate, counted from the clk port. A tile's registers are its pin's arrival
plus the range of its own report (193.6 to 214.6 ps from an ideal edge at
its pin), so they read about 10 ps early against the edge that the top
gives.

2 Tree from the port
====================

The tree builder, rooted at the port, balanced every register well but
late. The farthest tile pin lies about 710 um of wire from the port, and
the builder keeps sharp edges, so every register landed near 750 ps::

   top registers   6755  min  736.4  mean  741.3  max  768.5
   tile pins          8  min  484.3  mean  495.7  max  511.9

A stage of a 24x buffer and 150 um of wire takes about 85 ps at SS on plain
M6 and M7, 35 ps of it in the wire. Three times the wire width and spacing
takes the wire's part to 15 ps.

3 Own trunk
===========

The trunk is now built by the flow: the port's wire runs down the west
margin on M7 to an entry buffer at the spine's west end, then on M6 in hops
of 150 um to the middle buffer, and from there a branch buffer between each
pair of columns and a column buffer under each column drive the tile pins.
All of these keep to M6 and M7 with the wide rule. The tree builder then
builds the top's tree from one root beside the middle buffer.

The builder balanced the top's registers against its own estimate of the
tile pins, which does not see the wide wires, and so delayed them by about
60 ps. The tile pins now join after the top's tree is built. Four roots
along the spine instead of one left the clock gates unbalanced (their
registers up to 110 ps after the others), so one root was kept.

The steps are shown in the following table (arrivals in ps).

============================================ ============== ========= ==============
Tree                                         Top registers  Tile pins Tile registers
============================================ ============== ========= ==============
builder from the port                        736 to 768     484 to 512 678 to 726
own trunk, plain wires                       740 to 756     495 to 499 689 to 713
own trunk, wires x2 on M6 and M7             686 to 701     394 to 396 588 to 610
tile pins joined after the top's tree        634 to 646     371 to 373 565 to 588
wires x3, 16x and 24x buffers in the tree    576 to 591     335 to 337 529 to 552
column buffers, 24x root, 45 ps slew aim     545 to 578     354 to 355 548 to 570
============================================ ============== ========= ==============

The last row was kept: every register of both levels lies between 545 and
578 ps, 33 ps apart.

4 Timing behind the tree
========================

Behind the tree the scalar unit's FMA and the NoC lanes' clock gate enables
missed setup at SS. The clock gates are clocked about 150 ps before their
registers, and the 10% between early and late derates on a 560 ps tree
costs a long path some 60 ps. At normal effort the repair gave up early::

   [INFO RSZ-9960] The target was taken to be out of reach
   final | ... | -136.074 | -1685.2 | 29 | u_scalar_unit.u_fma.product_low_1[33]

The clock tree step of the cluster now repairs at high effort and closes
every end within reach. The repair's figures are shown in the following
table, the first three on the tree of the fifth row above and the last on
the kept tree.

======================================== ============ ============ =========
Repair                                   Setup at SS, Hold at FF,  Cells
                                         ns           ns
======================================== ============ ============ =========
normal effort                            -0.136       0.005        31,860
normal effort, closing ends              -0.068       0.006        31,971
high effort, closing ends                -0.017       0.005        33,465
high effort, closing ends, kept tree     -0.042       0.007        32,263
======================================== ============ ============ =========

5 Not checked
=============

After routing and extraction (cluster-06) the registers of both levels read
504 to 578 ps, within the 600 ps limit with 74 ps of skew. An earlier route
of the same tree read 569 to 612 ps, because the latency of the top's own
tree moves by some 40 ps from one placement to the next. The tile
registers' range is taken from the tile's own report, not from flat timing
of both levels.
