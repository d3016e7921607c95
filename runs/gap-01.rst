..
   ---------------------------------------------------------------------------
   gap-01.rst
   Tile port margins from the eco stage to flat timing
   ---------------------------------------------------------------------------

=====================================================
gap-01: tile port margins from the eco stage to flat
=====================================================

1 Run
=====

The top's eco stage kept 5 ps on tile inputs and 15 ps on tile outputs, and
flat-04 then found 0.4 ps of output hold margin left at FF (u_tile_2). This
run measures where the margin goes. Every timed tile pin of the eight tiles
is compared at three levels, each against the same budgets:

a. the eco stage's own reports, on the layout tool's extraction with the
   tile's views
b. the top with the tile's views on sign-off's extraction, as sign-off's top
   run times it
c. flat timing of both levels' final netlists on sign-off's extraction
   (flat-04)

The layout is the signed-off one at FMA_PIPES = 2 (tile-12 and cluster-09,
commit 27d55de). The eco stage's database and the sign-off command's final
DEF hold the same layout, so a and b differ by the extraction alone.
Hold is taken at FF and setup at SS, in mode func.

Level b is written by scripts/tile_port_margins.tcl, which counts each pin
as the eco stage does in a session of one corner. Run on the eco stage's
own parasitics (written from its database by scripts/flat_spef.tcl), it
gives the eco stage's figures within 0.05 ps on every pin but the scan
ports, which differ by up to 5.6 ps because the eco stage leaves scan_en
free. Flat timing's report takes a tile output at its driver over every
path from it, so scripts/flat_port_margins.tcl times the outputs again over
the paths through the tile pin alone. scripts/port_gap.py compares the
three levels. The commands, run by the layout tool as scripts/flat.mk runs
its scripts::

   THREADS=2 BLOCK_VIEWS="cgt_tile build/gap/abstract" MARGIN_CORNER=FF \
     MARGIN_DIR=build/gap/signoff_views \
     MARGIN_NETLIST=build/gap/signoff/cgt_cluster/layout/final.v \
     MARGIN_SPEF=build/gap/signoff/cgt_cluster/parasitics/FF.spef \
     $(LAYOUT_RUN) scripts/tile_port_margins.tcl
   THREADS=2 FLAT_CORNER=FF FLAT_DIR=build/gap/flat_outside \
     FLAT_TILE_NETLIST=build/gap/signoff/cgt_tile/layout/final.v \
     FLAT_CLUSTER_NETLIST=build/gap/signoff/cgt_cluster/layout/final.v \
     FLAT_TILE_SPEF=build/gap/signoff/cgt_tile/parasitics/FF.spef \
     FLAT_CLUSTER_SPEF=build/gap/signoff/cgt_cluster/parasitics/FF.spef \
     $(LAYOUT_RUN) scripts/flat_port_margins.tcl
   python3 scripts/port_gap.py --eco build/gap/eco --views build/gap/signoff_views \
     --flat build/gap/records/flat-04 --flat-outputs build/gap/flat_outside \
     --budgets signoff/cgt_tile.toml --pins build/gap/pins.txt --summary build/gap/gap.rpt

Each of the first two was run at SS and at FF. build/gap holds copies of
the inputs, taken before the levels were rebuilt.

2 Results
=========

A loss is the margin at the earlier level less the margin at the later one,
so a positive loss is margin spent. Each cell gives the mean, the worst loss
and the standard deviation over all pins of the class in all eight tiles, in
ps, and Min c is the least margin left in flat timing. The hold losses at FF
are given in the following table.

================= === ==== ================= =================== =================== =====
Class             Dir Pins a-b               b-c                 a-c                 Min c
================= === ==== ================= =================== =================== =====
NoC lanes         in  616  -0.9 / 5.3 / 1.8  -10.4 / -3.9 / 2.0  -11.3 / -3.1 / 2.6  13.2
halo to next tile in  544  0.0 / 5.7 / 2.0   1.4 / 11.0 / 7.0    1.4 / 13.9 / 7.9    23.6
halo across spine in  272  1.4 / 2.8 / 0.5   4.2 / 10.8 / 2.2    5.5 / 13.0 / 2.3    53.7
scalar broadcast  in  520  -1.1 / 3.8 / 2.1  -9.0 / -7.6 / 0.4   -10.2 / -5.8 / 2.1  15.2
control           in  56   -1.0 / 3.6 / 2.1  -8.8 / -7.3 / 0.7   -9.8 / -4.5 / 2.2   13.4
scan in func      in  16   1.8 / 4.7 / 1.5   -23.0 / -21.6 / 1.2 -21.2 / -16.9 / 2.1 30.3
NoC lanes         out 520  3.0 / 6.0 / 1.7   7.9 / 9.9 / 1.3     10.9 / 15.3 / 2.5   4.6
halo to next tile out 544  0.1 / 5.0 / 2.2   -1.4 / 9.6 / 6.9    -1.2 / 14.5 / 7.5   32.2
halo across spine out 272  0.2 / 1.4 / 0.4   -0.6 / 6.7 / 3.0    -0.4 / 7.1 / 3.0    89.8
partial sums      out 520  3.4 / 9.1 / 1.9   8.8 / 9.6 / 0.4     12.2 / 18.2 / 2.1   0.4
control           out 160  3.7 / 7.1 / 2.0   9.1 / 9.7 / 0.3     12.8 / 16.2 / 2.1   2.1
scan in func      out 16   -7.6 / -3.4 / 2.7 16.3 / 24.2 / 6.1   8.7 / 17.8 / 5.6    41.4
================= === ==== ================= =================== =================== =====

The setup losses at SS are given in the following table.

================= === ==== ================= =================== ==================== =====
Class             Dir Pins a-b               b-c                 a-c                  Min c
================= === ==== ================= =================== ==================== =====
NoC lanes         in  616  -0.1 / 5.5 / 3.0  14.2 / 26.3 / 4.5   14.1 / 27.7 / 5.4    70.2
halo to next tile in  544  0.1 / 18.9 / 3.7  -8.4 / 20.6 / 13.8  -8.3 / 22.6 / 14.1   214.1
halo across spine in  272  -2.0 / 2.3 / 1.3  -14.0 / -2.1 / 5.1  -16.0 / -2.6 / 5.4   309.5
scalar broadcast  in  520  -0.2 / 8.8 / 3.9  12.7 / 14.3 / 1.0   12.5 / 22.8 / 3.8    67.5
control           in  56   -0.3 / 6.1 / 3.8  12.0 / 14.1 / 2.1   11.8 / 20.1 / 4.3    185.5
scan in func      in  16   -4.1 / -0.5 / 2.2 30.0 / 32.3 / 1.2   25.9 / 29.9 / 2.4    25.3
NoC lanes         out 520  -3.2 / 0.9 / 2.4  -12.6 / -6.9 / 1.7  -15.9 / -6.4 / 3.5   324.4
halo to next tile out 544  -1.2 / 11.3 / 3.2 -2.6 / 19.3 / 10.2  -3.8 / 18.8 / 11.0   289.7
halo across spine out 272  -2.7 / 0.1 / 1.0  -3.6 / 15.1 / 5.9   -6.3 / 13.7 / 5.9    398.3
partial sums      out 520  -4.4 / 2.1 / 3.6  -13.5 / -12.1 / 0.5 -17.9 / -10.8 / 3.9  245.4
control           out 160  -5.2 / 3.0 / 2.9  -13.9 / -11.7 / 0.4 -19.1 / -10.0 / 3.1  214.7
scan in func      out 16   5.2 / 11.8 / 2.6  -34.0 / -21.2 / 8.9 -28.8 / -14.8 / 10.0 137.3
================= === ==== ================= =================== ==================== =====

The edge tiles' west and east halo ports (136 of the 544 in either
direction) meet a cluster link in the spine and behave like the spine
classes, with at most 7.3 ps of output hold lost. The ports between
neighbouring tiles in a row spread most (standard deviation of the setup
loss on outputs 10.5 ps). Both stay in one class, because the eco stage
knows a class by the pin's name alone. The halo_spine ports link a tile to
the tile facing it across the spine, through the top's buffers.

3 Causes
========

Sign-off's extraction against the layout tool's (a to b) moves the margins
by a few ps only. It makes the top's clock slower, and the tile clock pins'
arrival later by 11 ps at FF, but the data paths slow down with it.

From b to c the reference moves. The eco stage and sign-off count a tile's
ports from its clock pin plus the tile's own mean insertion from its views
folder (136.3 ps at FF, 228.7 ps at SS). Flat timing counts from the mean
arrival at the tile's flops. Its clock pin arrival agrees with the views
(233.6 ps at u_tile_0 at FF in both), but the mean inside the tile is
9.5 ps earlier at FF and 14 ps earlier at SS. The references of u_tile_0
are given in the following table.

====== ============= ============= =============
Corner a (eco stage)  b (views)     c (flat)
====== ============= ============= =============
FF     358.9 ps      369.9 ps      360.4 ps
SS     567.5 ps      579.9 ps      565.8 ps
====== ============= ============= =============

With the reference earlier, output hold loses 8 to 9 ps and input hold gains
9 to 10 ps in the classes whose other end is in the top, and input setup
loses 12 to 14 ps while output setup gains as much. On the halo ports both
ends move alike. The tile's views and their mean are written from its route
stage with global-route estimates (flow/lib/abstract.tcl), not from
extracted wires, which is the likely reason.

Flat timing's own figure for a tile output also takes paths that stay inside
the tile. For 119 partial-sum outputs the worst is the hold path from the
pin's driver back to the D pin of the psum register, which holds its value.
For example::

   u_tile_3/psum_g[17]: worst hold path through the driver, slack 39.5 ps,
     end u_tile_3/u_if.psum_g[17]$_DFFE_PP_/D
   u_tile_3/psum_g[17]: margin 80.6 ps at a, 29.5 ps in flat-04, 65.2 ps over
     the paths through the pin

Counted this way, partial-sum output hold would show a worst loss of
51.1 ps. The tables count the paths through the pin, which the top's repair
governs. The least output margin of flat-04 (0.4 ps, u_tile_2/psum_d[14],
15.2 ps at the eco stage) lies on a path through the pin.

4 Margins
=========

Each class is to keep the worst a-c loss plus the larger of 5 ps and one
standard deviation, rounded up to a whole ps (specification, section 4.6.1,
Margins kept at the top's repair). The margins now kept and the derived ones
are given in the following table, with the pins whose eco figure lies under
the derived margin and would therefore be padded again.

================================================ === ======== ========= ========== ==========
Class                                            Dir Hold now Hold kept Setup kept Pins short
================================================ === ======== ========= ========== ==========
NoC lanes (plane\_\*)                            in  5 ps     5 ps      34 ps      0
halo to next tile (halo_west\_\*, halo_east\_\*) in  5 ps     22 ps     37 ps      24
halo across spine (halo_spine\_\*)               in  5 ps     18 ps     6 ps       0
scalar broadcast (scalar\_\*)                    in  5 ps     5 ps      28 ps      0
control (ctrl\_\*, rst_n)                        in  5 ps     5 ps      26 ps      0
scan_in in func                                  in  5 ps     5 ps      35 ps      0
NoC lanes (plane\_\*)                            out 15 ps    21 ps     5 ps       165
halo to next tile (halo_west\_\*, halo_east\_\*) out 15 ps    22 ps     30 ps      0
halo across spine (halo_spine\_\*)               out 15 ps    13 ps     20 ps      0
partial sums (psum\_\*)                          out 15 ps    24 ps     5 ps       197
control (ctrl\_\*)                               out 15 ps    22 ps     5 ps       18
scan_out in func                                 out 15 ps    24 ps     11 ps      0
================================================ === ======== ========= ========== ==========

The eco stage keeps 5 ps of setup on every class now. No pin is under its
derived setup margin at the eco stage. The 404 pins short of hold miss by
at most 9 ps. At one buffer each they would take about a quarter of the
1,683 cells left under the top's ceiling at cluster-09.

5 Not checked
=============

- The derived margins have not been put into the eco stage, so no layout
  has been padded to them and flat timing has not shown that they pass.
- The layout at FMA_PIPES = 3 was not measured. These losses are those of
  the FMA_PIPES = 2 layout.
- Mode shift and the TT corner were not compared.
- Level b is this run's own session in the way sign-off times the top, not
  sign-off's own report, which has no figure for each tile pin. It reads
  the kit's flop libraries, where sign-off reads copies that leave out the
  clock gates' when conditions.
- The eight scan_en pins, which the eco stage times and func mode holds
  constant, and the far halo ports, which are never timed, were left out.
- That the tile's views come from global-route estimates was read from the
  flow and not confirmed by building views from extracted wires.
- The paths inside the SRAMs of the tiles rest on their typical view with
  10% derates, so flat figures through them are estimates.
