..
   ---------------------------------------------------------------------------
   pipes3-01.rst
   Trial of the tile at FMA_PIPES = 3 through placement
   ---------------------------------------------------------------------------

=====================================================
pipes3-01: the tile at FMA_PIPES = 3, through placement
=====================================================

1 Run
=====

At FMA_PIPES = 2 no design reaches an iteration of 2,048 cycles, so the tile
was taken to three pipes (commit 1243e3c) and tried through placement before
any other change. The bench ran in the sign-off command (--only bench), the
tile was synthesised at SS, its outline was derived from 54% starting
utilization, and it was placed with scan flops, clock gates, 5% OCV and the
35 ps setup uncertainty in its constraints (ideal clock at placement).

2 Results
=========

The bench's FIGURE lines at three pipes are shown in the following table,
beside those of two pipes (cluster-09).

==================== ============== ==============
Figure               FMA_PIPES = 2  FMA_PIPES = 3
==================== ============== ==============
sweep                2,048 cycles   1,792 cycles
reduction            204 cycles     204 cycles
iteration            2,279 cycles   2,021 cycles
==================== ============== ==============

The tile's size and placed timing are shown in the following table, with
two pipes as placed in tile-07 at commit fce1aea. The outline height was
tried at 134, 132 and 133 um, and 133 um gives 54.0%.

================================= ============== ==============
Figure                            FMA_PIPES = 2  FMA_PIPES = 3
================================= ============== ==============
synthesised cells                 27,577         35,451
cells at the floorplan, scan swap ..             35,444
flops                             6,682          7,666
cell area at the floorplan        4,555.7 um2    5,671.5 um2
outline                           142 x 119 um   142 x 133 um
starting utilization              53.7%          54.0%
placed cells                      29,898         37,766
placed setup slack at SS          +57.0 ps       +62.7 ps
================================= ============== ==============

The five worst placed paths at SS::

   u_stencil.g_adder[1].u_add.align_shift_1[0] -> sum_2[19]       +62.7 ps
   g_pipe_1.u_fma_1.a_0[23] -> product_low_1[30]                  +66.8 ps
   g_pipe_2.u_fma_2.b_0[25] -> product_low_1[34]                  +68.1 ps
   g_pipe_2.u_fma_2.a_0[25] -> product_low_1[32]                  +71.6 ps
   g_pipe_2.u_fma_2.b_0[25] -> product_low_1[30]                  +72.8 ps

The second stencil adder's alignment and carry chain (1,046 ps of arrival)
and the FMA multipliers' partial products lead. Placed slack stays above 5%
of the period (58.8 ps), so no RTL path was changed.

3 Not checked
=============

The trial stopped at placement. The clock tree, routing and sign-off of the
new outline are in the runs tile-13 and cluster-10. The cell count at the
floorplan at two pipes is not broken down further here.
