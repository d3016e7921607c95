..
   ---------------------------------------------------------------------------
   cluster-03.rst
   Cluster placement on the tile's views behind its tree
   ---------------------------------------------------------------------------

===========================================
cluster-03: tile views behind its clock tree
===========================================

1 Run
=====

The tile's abstract and timing views were written from the tile's clock tree
database (tile-04) instead of its placement, and the cluster top was built
again through global route and the first version of its clock tree. The
views of cluster-02 loaded each tile clock pin with the whole unbuffered
clock net of the tile::

   cluster-02 view:  pin("clk") capacitance : 2093.6807;
   cluster-03 view:  pin("clk") capacitance : 4.3157;
                     max_clock_tree_path values("230.64,232.04, ... 268.97")

Placement now models the tree to come. Each tile clock pin is set 231 ps
ahead of the top's registers, the tile's insertion at a sharp edge::

   virtual tree: tile insertion 230.6 ps

2 Results
=========

The figures before and after the change of views are shown in the following
table. Setup and hold in the first two rows are with ideal clocks, in the
last two behind the first tree.

============================== ================ ================
Figure                         cluster-02 views cluster-03 views
============================== ================ ================
WNS at SS, placed, ps          0 (+47.5)        0 (+76.9)
overflow at global route       0                0
clk latency at top registers   1274 to 1465 ps  459 to 708 ps
largest slew at a register     2596 ps          47 ps
setup and hold behind the tree -7 and -213 ps   +6 and +6 ps
cells behind the tree          34,592           31,791
============================== ================ ================

3 Not met
=========

The first tree leaves 249 ps of skew among the top's registers and up to
708 ps of latency, against the plan's 300 ps to the tile pins and 100 ps of
skew. The tile pins are reached at 263 ps, so the tiles' flops sit at about
494 ps. Building the planned trunk and balancing the port registers is the
next step of the clock tree. The flow's hold figure before the tree (-190 ps
at FF) comes from the virtual tree, which takes the slow view's insertion at
every corner, and is repaired behind the tree.
