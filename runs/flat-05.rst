..
   ---------------------------------------------------------------------------
   flat-05.rst
   Flat timing and own checks of the signed-off three-pipe cluster
   ---------------------------------------------------------------------------

========================================================
flat-05: both levels at three pipes, flat and own checks
========================================================

1 Run
=====

`make flat-check` read the sign-off netlists and parasitics of tile-14 and
cluster-12 (the layout of commit 67ab60b, tile of 4da67f3) and timed both
levels flat in func and shift at SS, TT and FF, one session each. `make
signoff` of the same clone ran the four-state reset simulation, the scan
shift through every chain and the SLVT share, and `make ir-sum` summed the
drops of tile-14 and cluster-12. The drop sum that `make signoff` printed
first (0.620% and 0.546%) read the top's run before cluster-12, whose
levels check had failed and which counted no power inside the tiles. The
flat check ended::

   FLAT CHECK PASS

2 Results
=========

The own checks' figures are shown in the following table, beside those of
flat-04 at two pipes.

========================================= ============ ============ ==========
Figure                                    flat-04      flat-05      Limit
========================================= ============ ============ ==========
flat setup at SS (func)                   +21.1 ps     +21.5 ps     0
flat hold at FF (func and shift)          +8.6 ps      +7.8 ps      0
insertion at SS, midway early and late    581.1 ps     584.7 ps     600 ps
late arrival at SS, same flop             ..           624.2 ps     ..
skew at SS over every flop                44.7 ps      44.2 ps      100 ps
least tile port margin (all placements)   0.4 ps       7.3 ps       0
partial-sum and scalar latencies          3 stages     3 stages     3 cycles
drop sum, VDD and VSS                     0.986%,      0.954%,      3%
                                          0.943%       0.892%
SLVT share, each level and in all         0%           0%           35%
scan chains shifted                       21           21           every one
========================================= ============ ============ ==========

The worst flat paths::

   setup SS  u_tile_1/g_pipe_2.u_fma_2.subtract_2 -> sum_3[77]       +21.5 ps
   hold FF   u_tile_0/u_fma_0.leading_zeros_4[0] -> sum_3[78]         +7.8 ps

Both lie inside a tile. The setup path reads 36 ps below the tile's own run,
because flat timing launches it on the whole of the cluster's clock path
(598 ps late at SS against 522 ps early at the capture, 64.7 ps of which
the common path gives back). The least margins to the tile's budgets, over
the eight placements, are the following::

   input hold at FF     u_tile_0/plane_wdata[48]      +7.3 ps
   output hold at FF    u_tile_7/plane_rdata[16]     +16.3 ps
   input setup at SS    u_tile_5/scan_in[0]          +18.7 ps   (func, 800 ps budget)
                        u_tile_0/plane_addr[0]       +22.7 ps   (450 ps budget)
   output setup at SS   u_tile_4/scan_out[1]        +142.8 ps

The eco stage kept 12 ps on NoC inputs, and flat timing found 7.3 ps: the
class lost 4.7 ps between the layout tool's extraction with the tile's views
and sign-off's extraction flat, within the margin kept.

3 Not checked
=============

The reg_clk paths were timed but their flops are not in the insertion and
skew figures, which count clk. The SRAMs' paths rest on their typical-only
views. TT was timed in func only.
