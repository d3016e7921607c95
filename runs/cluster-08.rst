..
   ---------------------------------------------------------------------------
   cluster-08.rst
   The top's eco stage, its first whole sign-off runs and their fixes
   ---------------------------------------------------------------------------

==========================================================
cluster-08: eco stage, strap width, output slew, sign-off
==========================================================

1 Run
=====

Flat timing of cluster-07 (flat-02) missed by a few ps, because the top's
flow and flat timing count the port budgets from different clock
references. The flow sees the tiles as timing views and counts from the
mean arrival at the top's own registers, as sign-off does on the top; flat
timing sees every flop of both levels, and its mean lies later. This run adds a stage to the top's flow
between routing and the final stage that repairs against the later mean,
then takes the top through two whole sign-off runs: cluster-08a, which
failed on DRC and slew, and cluster-08b after the two fixes.

2 The eco stage
===============

The stage (flow/cgt_cluster/eco.tcl) reads the routed database, extracts
its wires with the kit's extraction rules, and then:

- takes the mean clock arrival over both levels at each corner. A tile's
  flops are counted at the arrival of its clk pin plus the mean over the
  tile's own flops, which the tile's views folder now gives for each corner
  (cgt_tile.registers_SS.rpt and so on, written in each corner's own
  session);
- pads tile inputs whose earliest arrival at FF comes less than 5 ps after
  the tile's mean (the tile's input hold budget of 0 plus 5 ps of margin)
  with a BUFx2, in two rounds, and only where the input keeps 30 ps of its
  setup budget at SS;
- moves the port delays of the top by the difference between the two means
  (later inputs at SS, earlier outputs at FF), so that the repair sees the
  ports as flat timing does where that is the tighter, and as sign-off on
  the top does elsewhere, then repairs setup and hold with 5 ps of margin
  each and holds the outputs to 200 ps of slew;
- restores the project's constraints and writes its reports.

On the final layout the means were these (eco.log)::

   eco: SS mean arrival 532.4 ps at the top, 560.0 over both levels
   eco: FF mean arrival 332.8 ps at the top, 352.3 over both levels
   eco: round 1 padded 124 tile inputs, 0 refused for setup
   eco: round 2 padded 9 tile inputs, 0 refused for setup

Before the first round 33 tile inputs arrived before the tile's mean at FF
(the worst, u_tile_0/scan_in[1], 9.8 ps before it); after the second every
one of the 2,032 tile inputs is at least 5.0 ps inside its hold budget, the
closest being u_tile_5/rst_n.

3 cluster-08a and its fixes
===========================

The first whole sign-off run on the top with the eco stage (the layout of
commit 720fd8b, before the two fixes below; 30 minutes, --record) failed in two
checks and left the levels check open, because the tile's run of the day was
open::

   FAIL  drc          M7.W.2: 226 markers (the deck ran on 372 of 1860 windows)
   FAIL  electrical   slew: noc_out_data[251] 271.5 ps, [214], [213]
   OPEN  levels       the tile's report is OPEN

Every other check passed: gate-level simulation (24 of 24), port buffers,
crossings, structure, equivalence, bench (16 of 16), coverage, the mutants
(28 of 30, 17 of 20), slack (+62 ps at SS, +10 ps at FF), power
(409.7 mW), drop (0.45%), LVS, the RTL check, clocks and constraints.

The DRC markers lay on the top's M7 power straps, which were 1 um wide
against the rule's maximum of 0.64 um. They are now 0.544 um wide (commit
f4dc78f).

The slew at noc_out_data[251] came from a hold buffer that drove the port
over a long wire. The flow's extraction read 240 ps there against the limit
of 250 ps, sign-off's 272 ps. The eco stage now holds the top's outputs to
200 ps of slew during its repair, and the buffer was upsized: the port read
116 ps in the flow (commit 69ec8c7).

After both fixes the top was rebuilt from its floorplan. The narrower
straps changed the placement, and the routed top grew from 33,689 to 34,518
cells (the route stage from 33,139 to 34,071); the cause of the growth was
not looked into. Its final stage read setup +42 ps at SS and hold +11 ps at
FF on the flow's extraction, with no slew violation. A sign-off run of DRC
and electrical alone on this layout (48 minutes on 6 cores, beside the
tile's run) passed both::

   PASS  electrical   19 of 19 items passed, 265 s
   PASS  drc          3 of 3 items passed, 2857 s
           note: the deck ran on 372 of the die's 1860 windows; --seed draws others
           note: 403745 markers lie in 13 rules that stock blocks break too,
           and are not judged

4 cluster-08b
=============

Both levels were then rebuilt by make from synthesis on a machine whose
build folder started empty (commit cfd7a49): the tile came out with the DEF
of tile-09 and the top with the final stage above (setup +42 ps, hold +11 ps,
34,518 cells). ``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` ran the
whole sign-off command on the tile (tile-12, SIGNOFF PASS), then on the top,
then the own checks. The top's run ended in about 51 minutes with a passing
verdict::

   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  electrical   19 of 19 items passed, 153 s
   PASS  slack        36 of 36 items passed, 155 s
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  crossings    7 of 7 items passed, 299 s
   PASS  power        4 of 4 items passed, 484 s
   PASS  lvs          7 of 7 items passed, 497 s
   PASS  rtl          7 of 7 items passed, 523 s
           note: not a full proof: 60 of 25828 compare points rest on 20000
           random cycles
   PASS  bench        16 of 16 items passed, 906 s
   PASS  ir           2 of 2 items passed, 977 s
   PASS  gatesim      24 of 24 items passed, 1342 s
   PASS  mutants      2 of 2 items passed, 2523 s
   PASS  drc          3 of 3 items passed, 3028 s
           note: the deck ran on 372 of the die's 1860 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cgt_cluster: 29 passed; not applicable: frozen, antenna,
     rebuilt, faults, record

The figures of the two whole runs of the top are shown in the following
table.

=================================== ================ ================
Figure                              cluster-08a      cluster-08b
=================================== ================ ================
verdict                             FAIL             PASS
setup slack, func SS                +62 ps           +62.8 ps
hold slack, func FF                 +10 ps           +10.7 ps
clock latency at the top, SS        not copied       543.9 ps
clock skew at the top's registers   not copied       32.1 ps
power at the workload, with tiles   409.7 mW         409.6 mW
static drop at the top              0.45%            0.510% (3.6 mV)
synthesised cells                   22,800           22,800
placed cells                        33,689           34,518
lines and branches covered          98.9%, 98.4%     98.9%, 98.4%
mutants caught                      28 of 30, 17/20  28 of 30, 17/20
DRC markers judged                  226 (M7.W.2)     0
worst output slew                   271.5 ps         within 250 ps
=================================== ================ ================

The slack is the top's own, with each tile read as its timing views; the
flat figures follow in the next section. The survivors of the top's draw
are 3 and 28 of the first draw and 94, 98 and 104 of the control draw,
listed with their reasons in the testbench's notes.

5 Own checks (flat-03)
======================

The own checks then ran in the same make command, on the sign-off netlists
and parasitics of both levels, and all passed::

   reset-sim passed: no control output unknown, with data inputs defined and unknown
   PASS: SLVT share 0.00% of cgt_tile is within 35%
   PASS: SLVT share 0.00% of cgt_cluster is within 35%
   rail           cgt_tile    cgt_cluster        sum    limit
   VDD              0.476%         0.510%     0.986%       3%  ok
   VSS              0.433%         0.510%     0.943%       3%  ok
   FLAT CHECK PASS

The scan shift found 2 intact chains in the tile and 19 at the top (61,117
flops in all, none off a chain). It and the SLVT share read the route
stage's netlists in that command; since the top's eco stage adds cells after
routing, they now read the final netlists, and both were run again there and
passed with the same chains and shares (294,782 cells in all, none SLVT).

Flat timing (flat-03) gave these figures over every flop of all eight tiles
and the top:

=================================== ================ ================
Figure                              SS               FF
=================================== ================ ================
flat setup slack, func              +21.1 ps         +300.1 ps
flat hold slack, func               +24.7 ps         +8.6 ps
clock insertion, worst flop         578.8 ps         366.0 ps
clock skew                          47.8 ps          32.8 ps
least tile input margin, setup      23.0 ps          142.0 ps
least tile input margin, hold       31.6 ps          12.1 ps
least tile output margin, setup     77.1 ps          181.6 ps
least tile output margin, hold      4.8 ps           0.4 ps
=================================== ================ ================

The margins are to the tile's port budgets, in all eight placements. The
thinnest is 0.4 ps at FF on an output of u_tile_4 in hold, which the check
passes but which leaves no room. Both fixed latencies take 3 stages in every
tile. 400 drivers of each run have no parasitics; each drives no load. The
shift mode passed with setup +434.5 ps at SS and hold +8.6 ps at FF.

Each own check was then run once on a bad input by ``make check-demos``
(scripts/check_demos.py), and each failed as it must::

   DEMO reset-sim: failed as it must, exit 2: ERROR: .../reset_harness.sv:126: noc_out_valid is x at 3.528 ns
   DEMO slvt-share: failed as it must, exit 1: FAIL: SLVT share 35.91% of cgt_tile is above 35%
   DEMO ir-sum: failed as it must, exit 2: FAIL: the drops of cgt_tile and cgt_cluster add to more than 3% on a rail
   DEMO ir-sum, report missing: failed as it must, exit 2: FAIL: no report at build/demo/none/report.json
   DEMO scan-sim: failed as it must, exit 1: FAIL: the chains are not intact, so no shift run was prepared
   DEMO tile floorplan: failed as it must, exit 1: FAIL utilization 40.6% of the core, planned 54.0% within 5.0 points
   DEMO cluster channels: failed as it must, exit 1: FAIL channel at x 146.320 is 15.792 um, at most 12.0
   CHECK DEMOS PASS: all 7 checks failed on their bad inputs

The bad inputs are the RTL with noc_out_valid kept through reset, the
tile's netlist with every other RVT cell renamed SLVT, the top's report
with 2.6% of drop on both rails, a missing report, the tile's netlist with
one flop's scan input tied low, the tile's placed DEF with every other
standard cell left out, and the top's placed DEF with tiles 1 and 5 moved
4 um east. The flat check's demonstrations are in flat-01.

6 Open
======

The top places 34,518 cells against the ceiling of 34,000. The routed top
holds 5,875 delay cells (scripts/delay_cells.py on the final netlist)::

    cells  from         to
     2751  tile output  flop D
     1366  port         flop D
      335  logic        flop D
      308  port         scan enable
      280  flop         flop SI

Most stand between tile outputs and the spine's registers, which the top's
tree clocks after the tiles' flops at FF (cluster-07), and on port inputs,
whose registers stand later in the tree than the mean. Clocking these two
groups of registers earlier would remove most of them; that was not tried.
The drop of both levels was computed with ideal supplies at every pin of
the top's straps, not at bump positions, so it shows the grid's own drop
only.
