..
   ---------------------------------------------------------------------------
   tile-13.rst
   First sign-off of the tile at FMA_PIPES = 3
   ---------------------------------------------------------------------------

=============================================
tile-13: the tile at three pipes, first run
=============================================

1 Run
=====

The tile at FMA_PIPES = 3 (142 x 133 um) was built from its sources to GDS
and judged by the whole sign-off command with --record, at commit 7188f80
(the views written from the extracted final tile). The run ended SIGNOFF
FAIL with 26 checks passed and two failed::

   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 1.8356 % (at most 1), 12.8 mV at clkbuf_0_clk (70.794, 132.84)
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

Setup was +52.4 ps at SS and hold +4.0 ps at FF (a halo input against its
budget minimum). The tile placed 40,634 cells, and its outline lies
646 um2 inside the goal of 54%.

2 Causes and fixes
==================

The drop sat on the upper rail of the top row. Along the spine-edge pins,
which are on M5 at the top edge, the grid has no via from its M5 straps to
that rail, which is therefore fed only from its ends, at x below 18 um and
above 130 um. The clock tree's root buffer stood in that row under the clk
pin. The layout tool's own analysis put VSS at 9.9% there. The top row is
now removed before the taps (commit bfc7e86), and the same analysis gives
0.98% on VDD and 0.94% on VSS.

The mutation draw at three pipes differs from that of two pipes. The bench
gained a solve whose network sums make FMA pipe 0 take infinity times zero,
and a solve in which both neighbours answer late, so that the second point
of a ring word meets a read of that word (commits 09c223b and 724b559). The
draw then catches 26 of 30 and 17 of 20 (testbench description, section 6).

3 Not checked
=============

The run judged the tile alone. Its sign-off netlist and parasitics were not
taken through flat timing, since the tile was rebuilt for the fixes above.
