..
   ---------------------------------------------------------------------------
   flat-06.rst
   Flat timing and own checks of the release 1.1 candidate
   ---------------------------------------------------------------------------

=====================================================
flat-06: own checks of tile-15 and cluster-13, failed
=====================================================

1 Run
=====

`make -k reset-sim scan-sim slvt-share ir-sum flat-check` read the sign-off
netlists and parasitics of tile-15 and cluster-13 (the layout of commit
d32dfc9, tile of aed92c8) at fourteen threads. The reset simulation, the
scan shift through all 21 chains, the SLVT share and the drop sum passed.
The flat check ended::

   5 problems
   func_SS_no_derate: insertion without derates 634.6 ps at u_tile_1/u_update.result[327]$_DFFE_PP_/CLK, 29944 flops over the limit of 600
   func_SS: u_tile_5/scan_in in setup: 1 port over the budget of 800 ps, worst scan_in[0] at 804.7
   func_FF: flat hold slack -7.997 ps
   shift_SS: u_tile_5/scan_in in setup: 1 port over the budget of 2270 ps, worst scan_in[0] at 2274.7
   shift_FF: flat hold slack -7.997 ps
   FLAT CHECK FAIL

2 Results
=========

The own checks' figures are shown in the following table, beside those of
flat-05 (release 1.0).

========================================= ============ ============ ==========
Figure                                    flat-05      flat-06      Limit
========================================= ============ ============ ==========
flat setup at SS (func)                   +21.5 ps     +40.5 ps     0
flat hold at FF (func and shift)          +7.8 ps      -8.0 ps      0
insertion at SS, latest without derates   594.5 ps     634.6 ps     600 ps
insertion at SS, midway with derates      584.7 ps     624.5 ps     ..
insertion at SS, late with derates        624.2 ps     666.3 ps     ..
skew at SS over every flop, midway        44.2 ps      79.0 ps      100 ps
least tile port margin (all placements)   7.3 ps       -4.7 ps      0
partial-sum and scalar latencies          3 stages     3 stages     3 cycles
drop sum, VDD and VSS                     0.954%,      0.954%,      3%
                                          0.892%       0.891%
SLVT share, each level and in all         0%           0%           35%
scan chains shifted                       21           21           every one
========================================= ============ ============ ==========

The mean arrivals at SS, midway with derates, by level::

   group       flops  mean_ps  mid_min  mid_max  late_max  no_derate
   u_tile_0     7673    596.8    582.6    620.2     661.8      630.3
   u_tile_1     7673    601.1    586.9    624.5     666.3      634.6
   u_tile_2     7673    572.9    558.7    596.3     636.6      606.3
   u_tile_3     7673    570.7    556.6    594.2     634.4      604.2
   top          7573    558.3    545.5    580.4     621.9      592.3

The north tiles follow their south neighbours within 1 ps.

3 Causes
========

Insertion. The tiles of the two west columns arrive 24 to 30 ps later than
those of the east columns. On the layout tool's extraction at SS the west
branch buffer's input sees the clock 16.5 ps after the east one's, over
routes of the same length on M6 (163.6 and 162.2 um), and the tile pins
of the west columns 23 to 27 ps after the east ones. Trial B7 of
runs/cells-04, without the spaced input wires over the tiles, read 4 ps
between the branch inputs, and a trial with the spacing on M7 alone 11 ps,
so the spacing of those wires on M6 is the likely cause; it was not tested
further. Inside the tile, the latest flop lies
about 257 ps after the tile's clock pin, and the tile's mean arrival rose
from 217.8 to 230.4 ps (tile-15). With the branches level, the east
columns' 606 ps is still over the limit, so the tile's tree must come down
too.

Builds of the tile alone, each built by make with the flow named, give the
arrivals at SS that the tile's views report (every register, and the SRAM
at u_plane_p), as the following table shows. All but tile-15 were built
beside this run's checks: release 1.0's at 334e69a, and the two trials at
this layout's flow with the one change named.

================================================ ============== ======= ======
Tile flow                                        Registers      SRAM    Cells
================================================ ============== ======= ======
release 1.0 (334e69a)                            216.9 to 237.2 227.6   40,846
this layout, placer's resized buffers kept       219.0 to 243.0 211.2   39,033
this layout (tile-15)                            227.5 to 262.8 232.0   38,306
this layout, SRAM clocks on the leaf's own net   226.7 to 250.3 269.2   38,601
this layout, leaves of 30 flops within 60 um     225.7 to 250.3 ..      38,271
================================================ ============== ======= ======

Dropping the placer's resized buffers in global placement
(-keep_resize_below_overflow 0) saved 727 cells but made the tile's latest
register 19.8 ps later; the tile's tree has 7 levels against 6 in the other
two builds. With them kept, the tile places 33 cells over its goal of
39,000. Leaves of up to 30 flops within 60 um keep 7 levels but bring the
latest register to 250.3 ps with 35 fewer cells. Counted on this layout's
arrivals, that and the branches level would leave the latest flop at about
602 ps without derates, so neither is enough alone.

Hold at FF. The worst paths end at the cluster's halo_e_tx_data outputs,
whose budget counts from the mean arrival over every flop of both levels,
as the chip is to clock its registers. The late west tiles raise that mean,
and the top's east halo link launches 8 ps too early against it. The eco
stage repairs outputs against the mean over both levels from the tiles'
views, which do not hold the branch difference.

Port budget. u_tile_5's scan_in[0] reaches the tile 4.7 ps after its
800 ps budget in func (and 2,274.7 ps against 2,270 ps in shift). Tile 5
is in a west column, whose tree is late.

4 Not checked
=============

The fixes were not built: the tile's tree, the spacing of the input wires
on M6, and the eco stage's output reference. TT was timed in func only.
