..
   ---------------------------------------------------------------------------
   tile-16.rst
   Sign-off of the tile of release 1.1, with the shorter clock tree
   ---------------------------------------------------------------------------

=====================================================
tile-16: the tile with the shorter tree, signed off
=====================================================

1 Run
=====

The tile was built from the sources at commit 951fe61 and judged by the
whole sign-off command with --record at fourteen threads. Its sources and
flow are unchanged at the release commit. The run ended::

   SIGNOFF PASS cgt_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one change from tile-15 is the clock tree (flow/cgt_tile/setup.tcl,
section Clock tree): leaves of up to 30 flops within 60 um, a BUFx16f root,
and BUFx16f beside BUFx4, BUFx8 and BUFx12. A trial build of the same
change in a separate folder gave the same cell count, and a partial run on
it (``--only power,slack,clocks,electrical,goals``) read 51.692 mW and the
same slacks.

2 Results
=========

The run's figures against the tile's targets are shown in the following
table, beside those of tile-14 (release 1.0) and tile-15.

============================== ============= ============= ============= ==============
Figure                         tile-14       tile-15       tile-16       Target
============================== ============= ============= ============= ==============
outline                        151 x 125 um  151 x 125 um  151 x 125 um  54% start
outline over 54% of cells      -684 um2      -454 um2      -439 um2      at most 0
synthesised cells              35,444        35,444        35,444        75,000
placed cells                   40,846        38,306        38,169        39,000 (goal)
cell area                      6,114.5 um2   5,989.9 um2   5,981.9 um2   ..
setup slack at SS              +57.8 ps      +47.6 ps      +61.3 ps      0
hold slack at FF               +7.8 ps       +5.0 ps       +8.4 ps       0
mean clock arrival at SS       217.8 ps      230.4 ps      217.5 ps      ..
clock skew                     17.1 ps       33.5 ps       22.7 ps       ..
static drop (VDD)              0.484%        0.484%        0.484%        1%
power at the workload          51.734 mW     51.710 mW     51.692 mW     51.7343 (goal)
of it SRAMs                    39.28 mW      39.28 mW      39.28 mW      ..
of it cells                    12.46 mW      12.43 mW      12.41 mW      ..
of it the clock                ..            ..            2.68 mW       ..
coverage, lines and branches   99.6%, 99.1%  99.6%, 99.1%  99.6%, 99.1%  90%
mutants caught                 27/30, 17/20  27/30, 17/20  27/30, 17/20  85%, 70%
DRC windows                    42 of 208     42 of 208     42 of 208     ..
============================== ============= ============= ============= ==============

The flow's own report of the tile's registers (build/cgt_tile/final
/clocks.rpt, late arrival at SS with derates) moved from 238.1 to 273.4 ps
in tile-15 to 229.3 to 252.4 ps. The tree builder gave the leaves of the
latest registers up to 28 flops and six buffer levels in tile-15, each
stage 35 to 48 ps at SS; smaller leaves and the larger root and buffers
shorten the stages that carry most load.

The worst setup paths at SS (func)::

   g_pipe_2.u_fma_2.a_0[25] -> product_high_1[32]                  +61.3 ps
   g_pipe_2.u_fma_2.sum_3[1] -> leading_zeros_4[4]                  +61.8 ps
   u_fma_0.b_0[30] -> product_low_1[30]                             +64.5 ps
   g_pipe_2.u_fma_2.b_0[24] -> product_low_1[34]                    +66.0 ps

The worst hold paths at FF (func)::

   u_stencil.g_adder[0].u_add.a_0[4] -> u_stencil.slot_c[0][0][21]  +8.4 ps
   halo_far_rx_data[22] -> u_halo.g_port[3].u_port.arrive_data[22]  +8.4 ps
   ctrl_kind[1] -> u_if.kind[1]                                     +8.5 ps

3 Not checked
=============

DRC ran on 42 of the 208 windows that the sign-off command draws. LVS traced
metal and vias to the cells' pins, since the kit has no LVS deck. The RTL
check left 180 of 23,869 compare points on 64 random runs of 20,000
cycles, with no difference. The SRAMs'
paths, power and drop rest on typical-only views and are estimates.
