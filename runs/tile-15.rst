..
   ---------------------------------------------------------------------------
   tile-15.rst
   Sign-off of the tile of release 1.1
   ---------------------------------------------------------------------------

==============================================
tile-15: the tile of release 1.1, signed off
==============================================

1 Run
=====

The tile was built from the sources at commit aed92c8, whose tile sources
and flow are unchanged at the release commit, and judged by the whole
sign-off command with --record at fourteen threads. The run ended::

   SIGNOFF PASS cgt_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first judgement of the same build before the route stage padded input
port paths (``--only placement,power,slack,electrical,goals``) failed
hold at FF by 0.55 ps on one path, scan_in[0] to the SI pin of
u_line_buffer.chain[12][3], which the layout tool's extraction read at
5.6 ps. The route stage now gives each input port path under 12 ps of hold
a delay cell ahead of the flop (seven paths), and the run above passed.

2 Results
=========

The run's figures against the tile's targets are shown in the following
table, beside those of tile-14 (release 1.0).

============================== ============= ============= ==============
Figure                         tile-14       tile-15       Target
============================== ============= ============= ==============
outline                        151 x 125 um  151 x 125 um  54% start
outline over 54% of cells      -684 um2      -454 um2      at most 0
synthesised cells              35,444        35,444        75,000
placed cells                   40,846        38,306        39,000 (goal)
cell area                      6,114.5 um2   5,989.9 um2   ..
setup slack at SS              +57.8 ps      +47.6 ps      0
hold slack at FF               +7.8 ps       +5.0 ps       0
mean clock arrival at SS       217.8 ps      230.4 ps      ..
clock skew                     17.1 ps       33.5 ps       ..
static drop (VDD)              0.484%        0.484%        1%
power at the workload          51.734 mW     51.710 mW     51.7343 (goal)
of it SRAMs                    39.28 mW      39.28 mW      ..
of it cells                    12.46 mW      12.43 mW      ..
coverage, lines and branches   99.6%, 99.1%  99.6%, 99.1%  90%
mutants caught                 27/30, 17/20  27/30, 17/20  85%, 70%
DRC windows                    42 of 208     42 of 208     ..
============================== ============= ============= ==============

The cells are counted by class in runs/cells-04. Most of the 2,540 fewer
cells are hold cells on scan paths, which went when the chains were
stitched again leaf by leaf after the tree, and the placer's buffers,
which are no longer kept. With each SRAM clocked two buffer levels above
its nearest leaf, 145 fewer delay cells stand at SRAM inputs. The skew rose
from 17.1 to 33.5 ps and the mean arrival by 13 ps; which change of the
tree moved them was not examined.

The worst setup paths at SS (func)::

   g_pipe_1.u_fma_1.b_0[28] -> product_high_1[33]                  +47.6 ps
   g_pipe_1.u_fma_1.b_0[28] -> product_high_1[34]                  +48.4 ps
   g_pipe_2.u_fma_2.product_low_1[12] -> product_2[46]             +49.4 ps
   g_pipe_2.u_fma_2.b_0[30] -> product_high_1[35]                  +53.2 ps

The FMA multipliers now lead, where the stencil adder limited tile-14.

The worst hold paths at FF (func) are input port paths from the west halo
link, which flat timing judges again with the neighbouring tile's output
driving them::

   halo_west_rx_data[10] -> u_halo.g_port[0].u_port.arrive_data[10]  +5.0 ps
   halo_west_rx_data[19] -> arrive_data[19]                          +5.1 ps
   halo_west_rx_data[30] -> arrive_data[30]                          +5.3 ps

3 Not checked
=============

DRC ran on 42 of the 208 windows that the sign-off command draws. LVS traced
metal and vias to the cells' pins, since the kit has no LVS deck. The RTL
check left 180 of 23,869 compare points on 20,000 random cycles. The SRAMs'
paths, power and drop rest on typical-only views and are estimates.
