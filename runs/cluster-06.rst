..
   ---------------------------------------------------------------------------
   cluster-06.rst
   Routing of the cluster top and the merged GDS
   ---------------------------------------------------------------------------

==============================================
cluster-06: routing of the top and merged GDS
==============================================

1 Run
=====

The cluster top was routed on M2 to M7 from its clock tree database
(cluster-05) and taken through the final stage, on the views and GDS of the
routed tile (tile-08 with its port buffers). The final stage times the top
on extracted wires at SS and FF and streams the DEF to GDS, with the tile's
own GDS in each of the eight tile cells.

2 Faults and fixes
==================

The first detailed route ended with 403 violations, 377 of them shorts on
M5 and M6 and 26 cut spacings on V6, every one at a tile's far edge::

   violation type: Short
       srcs: net:net91 inst:u_tile_0
       bbox = (134.4000, 4.2970) - (134.4240, 4.4040) on Layer M5

The far port's inputs are tied at the top, and their wires reach the pins
from the margin. The tile's abstract carried obstructions on every layer
from 23 nm below its outline, because the bottom row's cells reach there,
so every pin on the far edge lay behind a strip of obstruction. Only the
rails on M1 and M2 lie below the outline, and the obstructions of the other
layers are now clipped to it. The route then ended clean.

The repairs on global routes first took the top from 32,263 to 39,960
cells. At high effort the setup repair added 4,845 buffers for a few ps, and
the slew repair buffered nets over the tiles against their neighbours'
switching::

   [INFO RSZ-9972] Found 4738 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 3599 buffers in 3393 nets.

No limit asks for that cure, so it is turned off, and high effort is kept to
the clock tree step. The hold repair then strung delay cells onto the long
scan and port wires over the tiles, and up to 705 ps of slew at scan_out[4].
Slew is now repaired again after the hold repair.

The final stage found 274 pins 42 nm outside the die, those that the
floorplan places one by one. They are now moved onto the edge inside it.

3 Figures
=========

The final figures of the last three runs are shown in the following table.
The runs differ by the fixes above, and each placement of the top gives its
tree a different latency.

================================== ============ ============ ============
Figure                             noise cures  cures off,   pins inside,
                                   on           slew twice   balance, 15 ps
                                                             hold margin
================================== ============ ============ ============
cells after the tree               32,263       32,263       31,523
cells routed                       39,960       35,510       33,998
router violations                  0            0            0
setup slack at SS, extracted, ns   0.005        0.002        0.084
hold slack at FF, extracted, ns    0.001        0.001        -0.009
slew violations, extracted         0            2            0
top registers, ps                  555 to 601   569 to 612   504 to 547
tile registers, ps                 557 to 582   570 to 597   555 to 578
skew over both levels, ps          45           43           74
================================== ============ ============ ============

Clock arrivals are late arrivals at SS with the 5% derate. The tile
registers are the tile pin's arrival plus the tile's own range from its
report, which reads about 10 ps early against the edge that the top gives.
The balance step found the two means 13 ps apart at the clock tree step and
added no delay, but extraction took about 40 ps off the top's tree and
little off the trunk.

The GDS holds 220 cells under cgt_cluster, eight instances of the tile's
own layout and empty cells for the SRAMs, which have no layout in the kit.

4 Not met or not checked
========================

Four NoC inputs of lane 2 miss hold at FF on the layout tool's extraction,
the worst by 8.7 ps::

   Startpoint: noc_in_data[179] (input port clocked by clk)
   Endpoint: u_noc_port.g_lane[2].u_lane.plane_wdata[51]$_DFF_P_
            -8.7   slack (VIOLATED)

Their budget counts from the mean arrival at the top's registers, and the
capture registers are clocked later than that mean. The top's skew and the
hold at its inputs were not checked by sign-off, whose whole run of the
cluster was not made. DRC and LVS of the GDS were not run. The top routed
33,998 cells against the 17,000 planned, most of them hold buffers on port
inputs and scan hops across its long tree.
