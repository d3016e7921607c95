..
   ---------------------------------------------------------------------------
   tile-17.rst
   Sign-off of the tile of release 1.2, on its own bench
   ---------------------------------------------------------------------------

==================================================
tile-17: the tile on its own bench, signed off
==================================================

1 Run
=====

The tile of release 1.1 (layout of commit 951fe61, sources unchanged) was
judged by the whole sign-off command with --record at fourteen threads, at
commit 84089ed, where the tile configuration's bench is the tile's own
(tb/tile, eleven runs). The run ended::

   PASS  mutants      2 of 2 items passed, 332 s
   PASS  gatesim      22 of 22 items passed, 270 s
   SIGNOFF PASS cgt_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Before the run, the stamps of synthesis and streaming were refreshed, since
tools/tools.mk had gained the mutant proofs' command. Synthesis gave the
same netlist, so no layout stage ran again; the GDS was streamed again from
the same final DEF. The run took 37 minutes, most of it the RTL check
(1,953 s).

2 Results
=========

Every figure outside the bench equals tile-16's, as the following table
shows. The record check compared nothing, since the run wrote its figures
to runs/signoff.csv. There the power moved from 51.6919 to 51.6941 mW, and
the bench's reduction and iteration cycles went, since the tile's own bench
prints only the sweep time.

============================== ============= ============= ==============
Figure                         tile-16       tile-17       Target
============================== ============= ============= ==============
placed cells                   38,169        38,169        39,000 (goal)
outline over 54% of cells      -439 um2      -439 um2      at most 0
setup slack at SS              +61.3 ps      +61.3 ps      0
hold slack at FF               +8.4 ps       +8.4 ps       0
static drop (VDD)              0.484%        0.484%        1%
power at the workload          51.692 mW     51.694 mW     51.7343 (goal)
of it SRAMs                    39.28 mW      39.28 mW      ..
of it the clock                2.68 mW       2.68 mW       ..
coverage, lines                99.6%         99.9%         90%
coverage, branches             99.1%         99.8%         90%
mutants caught                 27/30, 17/20  28/30, 20/20  26/30, 14/20
gatesim items                  6 of 6        22 of 22      all
============================== ============= ============= ==============

The power of tile-16 came from tile 0's activity in the cluster's workload
run, that of tile-17 from the tile bench's workload run, which keeps the
times of tile 0's ports in that run (bench-03, section 3). The figure moved
with the activity source alone.

3 Not checked
=============

As in tile-16: DRC on 42 of 208 windows, and the RTL check leaves its
unmatched compare points on random cycles. The two survivors of the draw
(the plane input gate's enable and the FMA clock enable) are seen only by
the cluster's clock gating check.
