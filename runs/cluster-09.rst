..
   ---------------------------------------------------------------------------
   cluster-09.rst
   Hold of the top's level crossings repaired on extracted wires only
   ---------------------------------------------------------------------------

===================================================================
cluster-09: level-crossing hold on extracted wires, fewer cells
===================================================================

1 Run
=====

The signed-off top of cluster-08b placed 34,518 cells against the ceiling
of 34,000, and 5,875 of them were delay cells. This run found why, changed
where the top repairs hold on the paths that cross between the levels,
checked the result by flat timing on the layout tool's extraction, and took
the rebuilt top through the whole sign-off command again. The tile is the
one of tile-12, unchanged.

2 Cause
=======

The delay cells of cluster-08b, sorted by scripts/delay_cells.py::

    cells  from         to
     2751  tile output  flop D
     1366  port         flop D
      335  logic        flop D
      308  port         scan enable
      280  flop         flop SI

Flat timing of that layout (flat-03) puts every register of the top at or
before the tiles' flops at FF: the top's registers between 333.2 and
352.1 ps, the tiles' between 345.6 and 366.0 ps (midpoints of early and late
arrival). A path from a tile output to a spine register thus needs little
hold delay. The tree and route stages see it otherwise. The mean arrival at
the top's registers at FF read as follows in one build, stage by stage::

   cts:   FF mean arrival 354.3 ps at the top, 339.0 over both levels
   route: FF mean arrival 388.3 ps at the top, 359.7 over both levels
   eco:   FF mean arrival 332.3 ps at the top, 352.1 over both levels

On placement and global-route estimates the top's tree reads 20 to 55 ps
slower than extracted, and its registers 15 to 29 ps after the mean over
both levels where extraction puts them 20 ps before it: against the tiles'
flops they move by 35 to 48 ps. Each path from a tile output or a port
input to a top register thus looked short of hold by about that much, and
the tree and route stages filled the gap with delay cells that extraction
showed to be unneeded.

3 Fixes
=======

- The tree and route stages now leave hold on paths through a tile output
  or from a port input out of their repair (set_false_path -hold in those
  stages alone, flow/cgt_cluster/levels.tcl), and the eco stage repairs them
  on extracted wires with the usual 5 ps of margin. The mean over both
  levels moved into the same file, shared by the stages.
- Flat timing of that first layout then found 11 tile outputs up to 4.3 ps
  past their hold budget at FF: with the delay cells gone, the top asked two
  tiles to hold some control and read-data outputs after their mean arrival
  plus the uncertainty. The eco stage now measures each tile output's margin
  from the required times behind it and buffers those under 15 ps, in the
  same two rounds as the tile inputs. The views read these margins about
  6 ps looser than flat timing on average (9 ps at the outputs that missed),
  which the 15 ps covers.

A first try of the first fix moved the port inputs' hold to the mean over
both levels in every stage. Before extraction that mean lay before the
top's own, which put more cells on the inputs (34,618), and sign-off counts
input hold from the top's own registers in any case, since it reads the
tiles as views. It was dropped.

4 Figures
=========

================================== ============ ============ ============
Figure                             cluster-08b  first fix    both fixes
================================== ============ ============ ============
cells after the tree               30,598       30,221       30,221
cells routed                       34,071       30,939       30,939
cells final                        34,518       31,942       32,317
delay cells                        5,875        not counted  3,279
on tile outputs to spine flops     2,751        366          358
on port inputs to flops            1,366        1,204        1,208
tile inputs and outputs padded     133, 0       126, 0       120, 384
setup slack at SS, final stage     +42 ps       +43 ps       +43 ps
hold slack at FF, final stage      +11 ps       +11 ps       +11 ps
flat setup, SS, flow's extraction  +10.6 ps     +10.6 ps     +10.6 ps
flat hold, FF, flow's extraction   +9.2 ps      +8.3 ps      +8.0 ps
least tile output hold margin, FF  0.4 ps       -4.3 ps      6.5 ps
flat check                         PASS         FAIL         PASS
================================== ============ ============ ============

The cluster-08b column's flat figures are those of its layout on the
layout tool's extraction (the run before flat-03 on sign-off's), except the
output margin, which is flat-03's. Final-stage slack is the layout tool's on
its extraction, with the project's constraints.

5 Sign-off
==========

Both fixes were committed (27d55de), the top was rebuilt by make from the
tree stage on, and the whole sign-off command ran on it with --record
(cluster-09; 8 cores, about 55 minutes). The tile's run of tile-12 stood.
It passed::

   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  crossings    7 of 7 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  electrical   19 of 19 items passed, 292 s
   PASS  slack        36 of 36 items passed, 294 s
   PASS  lvs          7 of 7 items passed, 479 s
   PASS  bench        16 of 16 items passed, 552 s
   PASS  rtl          7 of 7 items passed, 672 s
   PASS  power        4 of 4 items passed, 779 s
   PASS  ir           2 of 2 items passed, 1159 s
   PASS  gatesim      24 of 24 items passed, 1163 s
   PASS  mutants      2 of 2 items passed, 2391 s
   PASS  drc          3 of 3 items passed, 3028 s
           note: the deck ran on 372 of the die's 1860 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cgt_cluster: 29 passed; not applicable: frozen, antenna,
     rebuilt, faults, record

=================================== ================ ================
Figure                              cluster-08b      cluster-09
=================================== ================ ================
setup slack, func SS                +62.8 ps         +62.9 ps
hold slack, func FF                 +10.7 ps         +10.6 ps
setup slack, shift SS               +443.7 ps        +454.5 ps
clock latency at the top, SS        543.9 ps         547.1 ps
clock skew at the top's registers   32.1 ps          31.5 ps
power at the workload, with tiles   409.6 mW         409.6 mW
static drop at the top              0.510%           0.510%
placed cells                        34,518           32,317
cell area                           5,426.6 um2      5,276.4 um2
wire length                         547,232 um       544,574 um
mutants caught                      28 of 30, 17/20  28 of 30, 17/20
=================================== ================ ================

6 Own checks (flat-04)
======================

The own checks then ran on the sign-off netlists and parasitics of both
levels (``make -k reset-sim scan-sim slvt-share ir-sum flat-check``, then
``make check-demos``), and all passed: reset simulation, scan shift on all
21 chains of the final netlists (61,117 flops at the top with its tiles),
SLVT 0%, drop 0.986% on VDD and 0.943% on VSS against 3%, FLAT CHECK PASS,
and each check failing on its bad input (CHECK DEMOS PASS, 7 of 7).

=================================== ================ ================
Figure (flat-04)                    SS               FF
=================================== ================ ================
flat setup slack, func              +21.1 ps         +305.6 ps
flat hold slack, func               +24.9 ps         +8.6 ps
clock insertion, worst flop         581.1 ps         369.0 ps
clock skew                          44.7 ps          32.2 ps
least tile input margin, setup      25.3 ps          140.9 ps
least tile input margin, hold       29.5 ps          13.2 ps
least tile output margin, setup     137.3 ps         179.1 ps
least tile output margin, hold      4.5 ps           0.4 ps
=================================== ================ ================

Shift passed with setup +445.3 ps at SS and hold +8.6 ps at FF. Both fixed
latencies take 3 stages in every tile. On sign-off's extraction the least
tile output hold margin is 0.4 ps at FF (u_tile_2), as in flat-03, where the
layout tool's extraction read 6.5 ps: the 15 ps that the eco stage keeps
at tile outputs is spent mostly in the difference between the views and the
two extractions. It passes, with no room.
