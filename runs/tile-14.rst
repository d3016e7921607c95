..
   ---------------------------------------------------------------------------
   tile-14.rst
   Sign-off of the tile at FMA_PIPES = 3, 151 x 125 um
   ---------------------------------------------------------------------------

=================================================
tile-14: the tile at three pipes, signed off
=================================================

1 Run
=====

The tile was built from a fresh clone at commit 4da67f3, on an empty build
folder, and judged by the whole sign-off command with --record (seven
threads). Its sources and flow did not change after that commit. The run
ended::

   SIGNOFF PASS cgt_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had no locked copy beside the fresh clone to compare with;
the working checkout's lock check passed on the same limits files.

2 Results
=========

The run's figures against the tile's targets are shown in the following
table, beside those of tile-12 at two pipes.

============================== ============= ============= ==============
Figure                         tile-12       tile-14       Target
============================== ============= ============= ==============
FMA_PIPES                      2             3             1 to 3
outline                        142 x 119 um  151 x 125 um  54% start
outline over 54% of cells      ..            -684 um2      at most 0
synthesised cells              27,577        35,444        75,000
placed cells                   32,533        40,846        50,000
setup slack at SS              +57.3 ps      +57.8 ps      0
hold slack at FF               +7.6 ps       +7.8 ps       0
mean clock arrival at SS       218.2 ps      217.8 ps      ..
clock skew                     14.3 ps       17.1 ps       ..
static drop (VDD)              0.476%        0.484%        1%
power at the workload          50.1 mW       51.7 mW       ..
coverage, lines and branches   99.6%, 98.8%  99.6%, 99.1%  90%
mutants caught                 26/30, 15/20  26/30, 17/20  85%, 70%
DRC windows                    36 of 180     42 of 208     ..
============================== ============= ============= ==============

The worst setup paths at SS (func)::

   u_stencil.g_adder[1].u_add.align_shift_1[2] -> sum_2[19]       +57.8 ps
   g_pipe_1.u_fma_1.a_0[29] -> product_high_1[32]                 +64.9 ps
   u_fma_0.subtract_2 -> sum_3[62]                                +66.1 ps
   u_fma_0.b_0[23] -> exponent_base_1[2]                          +70.2 ps
   u_stencil.g_adder[0].u_add.a_0[29] -> align_shift_1[2]         +71.9 ps

The tile is limited at SS by the second stencil adder: 1,050 ps from the
alignment register's clock to the sum register, of which 97 ps is the
register, 110 ps the fan-out of the shift amount, about 450 ps the
alignment's AO32 chain and 360 ps the seven-stage carry chain. The FMA
multipliers' partial products follow within 7 ps, then the FMA's adder and
exponent. The SRAM reads are registered at the macros' outputs: the worst,
u_plane_w's rd_out[2] to read_data[2], has 784 ps to spare on the macro's
typical-only view with its 10% derate, so no SRAM-to-FMA path is near the
limit.

The worst hold paths at FF (func)::

   u_fma_0.leading_zeros_4[0] -> sum_3[78]                         +7.8 ps
   u_halo_fetch.fetched[0][20] -> fetched[1][20]                   +8.5 ps
   g_pipe_2.u_fma_2.special_nan_1 -> exponent_base_1[2]            +8.8 ps

3 Not checked
=============

DRC ran on 42 of the 208 windows that the sign-off command draws. LVS traced
metal and vias to the cells' pins, since the kit has no LVS deck. The SRAMs'
paths, power and drop rest on typical-only views and are estimates.
