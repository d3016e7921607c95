..
   ---------------------------------------------------------------------------
   release.rst
   Contents and runs of each release
   ---------------------------------------------------------------------------

===========================
jayapura-cgt: release notes
===========================

Release 1.3
===========

1.1 The release
---------------

Release 1.3 is the cluster of release 1.2, the same RTL, function, benches
and tile, with the top's repair judging what flat timing judges. The
release commit is dc36296, which added these notes; it carries the git tag
release-1.3. Tags do not reach the published repository, so each release is
named by its commit too: release 1.2 is commit 92597aa (tag release-1.2),
release 1.1 commit 7351516 (release-1.1) and release 1.0 commit 334e69a
(release-1.0). Each stays buildable from its commit.

rtl/, tb/, constraints/ and the tile's layout did not change: the tile's
final DEF and GDS are those of tile-17. The top changed from its eco stage
on; its floorplan, placement, clock tree and routing before that stage are
those of release 1.2.

1.2 What changed from 1.2
-------------------------

- The top's eco stage counts each tile's flops at the tile's clock pin
  plus the tile's mean arrival moved by the tile's clock tree arcs to the
  slew that the pin sees, where it took the mean at an ideal edge
  (flow/cgt_cluster/ports.tcl).
- The top's own ports are read against a flop at the mean over both
  levels, reached through a tile's clock pin, so that pessimism removal
  gives back only the trunk that flat timing shares with them. Inputs take
  that reference in the repair beside the top's own; the outputs are padded
  by the stage itself against it.
- The class margins of tile ports follow the specification's rule from the
  losses measured on release 1.3's layout (section 4.6.1 of the
  specification), 8 to 11 ps on the classes that take pads.
- The flat check holds +5 ps of hold on every path and 5 ps of margin on
  every tile port, in func and shift at the judged corners, and fails on
  the release 1.2 layout (hold +2.8 ps, 44 port buses short).
- ``make port-gap`` reads the eco stage, the top by its views on sign-off's
  extraction and flat timing side by side, by class, in every mode and
  corner.

1.3 The cause, and the correlation before and after
----------------------------------------------------

Run gap-03 found three causes on the release 1.2 layout. The tile's mean
arrival in its views folder is taken with an ideal edge at its clock pin,
which the top drives with 52 to 64 ps of slew, so the stage put the tiles'
flops 8.5 ps early at FF, and read every tile input's hold that much too
good. The top's outputs were repaired against a register of the top that
shares most of the east halo link's clock path, so pessimism removal gave
back 39.0 ps against 20.7 ps in flat timing. The third, extraction, stays
at 0.5 to 2.2 ps mean on the tile pins' classes, since launch and capture
share the trunk. Where the stage now parts from flat timing on the least
margin of a class is listed in run gap-03: the scan classes (the scan
ports' wires inside the tile, 24 ps at FF, which flat timing counts and the
views do not) and three setup classes with 175 ps and more in hand.

======================================= =============== ===============
The stage's least margin, against flat  Release 1.2     Release 1.3
======================================= =============== ===============
NoC tile inputs, hold at FF             12.1 / 1.9 ps   10.2 / 8.8 ps
scalar tile inputs, hold at FF          14.1 / 2.2 ps   11.1 / 7.8 ps
control tile inputs, hold at FF         12.2 / 2.2 ps   9.7 / 9.3 ps
halo tile inputs, hold at FF            18.2 / 10.1 ps  9.8 / 10.2 ps
NoC tile outputs, hold at FF            8.6 / 16.7 ps   17.0 / 16.6 ps
partial sums, hold at FF                13.0 / 20.9 ps  16.8 / 17.5 ps
NoC tile inputs, setup at SS            110.5 / 129.5   125.1 / 129.2
the top's halo outputs, hold at FF      16.0 / 2.8 ps   11.1 / 7.7 ps
the top's NoC outputs, hold at FF       29.3 / 16.5 ps  15.3 / 16.6 ps
======================================= =============== ===============

1.4 Margins and their cost
--------------------------

====================================== =============== ===============
Figure                                 Release 1.2     Release 1.3
====================================== =============== ===============
flat hold at FF, func and shift        +2.8 ps         +6.5 ps
least tile port margin, hold at FF     1.9 ps          7.8 ps
least tile port margin, setup at SS    39.4 ps         41.6 ps
flat setup at SS                       +34.4 ps        +34.5 ps
top setup / hold at sign-off           +72.6 / +6.7    +72.6 / +6.5
tile setup / hold at sign-off          +61.3 / +8.4    +61.3 / +8.4
insertion without derates, skew        581.4, 72.3 ps  581.4, 72.0 ps
eco pads on tile inputs                758             955
eco pads on tile outputs               56              0
pads on the top's outputs              ..              19
hold cells on the top's register paths 36              39
top's placed cells (goal 29,000)       28,680          28,856
whole cluster's placed cells           334,032         334,208
power at the workload, cluster         422.58 mW       422.58 mW
====================================== =============== ===============

The outline stays 648 x 295 um, and every other target of the README's
table is met as in release 1.2.

1.5 Runs behind the release
---------------------------

============ =================================================================
Run          What it gave
============ =================================================================
gap-03       the causes, the readings before and after, the margins, the
             cost, and the eco runs that decided the change
cluster-16   SIGNOFF PASS on the cluster, the levels check and the goals
             included
flat-09      the own checks on the sign-off netlists and parasitics of both
             levels, with the flat check's new margins
tile-17      SIGNOFF PASS on the tile, which did not change
============ =================================================================

The release run, release-04, is recorded after the release commit: from a
fresh clone of dc36296, ``make signoff`` under the release bars ended
SIGNOFF PASS on both levels (28 and 29 checks, the record checks within 2%
of runs/signoff.csv) with every own check passing in 64 minutes at eleven
threads, ``make handoff`` assembled the hand-off folder, and the final DEF
and netlist of each level and every figure of the README's table came out
the same. CI passed from another fresh clone of dc36296 beside it in
1,159 s.

1.6 What is open
----------------

- The top's repair padded the top's outputs past its own reading when it
  judged them against a tile's clock pin; the cause was not found, and the
  stage pads those outputs itself instead (run gap-03).
- The scan classes and three setup classes part from flat timing by more
  than 5 ps on their least margin (run gap-03); none takes a pad.
- The halo outputs of the top part by 3.4 ps at the least, the extraction's
  share.
- The open items of release 1.2 (section 2.5) stand: the cluster's seed 3
  draw, the undecided mutant proofs, the ctrl_stop limit, and what is not
  checked in full.

1.7 Rebuilding and signing off again
------------------------------------

As for release 1.0 (section 4.5), from a clean checkout of the commit::

   make THREADS=14 SIGNOFF_FLAGS=--release signoff
   make THREADS=14 handoff

Release 1.2
===========

2.1 The release
---------------

Release 1.2 is the cluster of release 1.1, the same RTL, function and
layout, with the hardened tile verified alone at its own ports. The release
commit is 92597aa, which added these notes, and it carries the git tag
release-1.2. Releases 1.1 and 1.0 stay buildable from their commits.

rtl/, constraints/, flow/ and the layout of release 1.1 did not change, so
every figure outside the benches equals release 1.1's, and the record
check of the sign-off command holds them within 2%. The benches, the
specification's section on the tile's ports, the mutant proofs and the
documents changed.

2.2 What changed from 1.1
-------------------------

- The specification's section 4.5 gives the tile's ports as a hardened
  partition: each port group's protocol, the halo ports' credits and
  boundary setting, what rst_n, ctrl_stop and ctrl_link_down do at the
  ports, the outcome where requests meet, and the limits that the
  environment must keep. The interface specification's section 8 gives
  every cycle count at the tile's ports.
- The tile has a self-checking testbench of its own (tb/tile), written from
  that section and the reference model, with neighbour models on all four
  halo ports. It is the tile configuration's sign-off bench, with eleven
  runs. Its workload run keeps the times of tile 0's ports in the cluster's
  workload run, so the tile's power is measured on the same activity.
- The cluster's bench has new cases: a deep cancellation in FMA pipe 2 of
  the inner tiles, tile 0's west and east points meeting at its ring's
  write port, a tile ending two sweeps running last, a sweep held past
  65,535 cycles, and both links starved of credits.
- Survivors said to change nothing at the ports are planted as patches of
  the RTL and proved against the original by the equivalence tool (``make
  mutant-proofs``).
- CI runs the tile's bench, coverage and mutation check beside the
  cluster's, at eight threads.
- The README is short; the run narrative stays in runs/ and these notes.

2.3 What the new benches found
------------------------------

No new test failed on the RTL, so no ECO was needed. The tile's bench
first failed on the final netlist in every run, from a race between its
drives and the netlist's clock tree, and passes since the tile's clock lags
the bench's by a quarter period. Two reasons given for survivors were found
wrong by the proofs: the stencil's slot index and the ring compare of the
write arbiter show at the tile's ports, and the tile's bench now catches
both. Writing the tile's ports down showed one limit of the tile as a hard
macro: a ctrl_stop after the first update of a sweep leaves that sweep's
west and east points in the neighbours' rings beyond the owed count. The
cluster's sequencer never stops there, and the specification now lists it
among the limits of the environment (section 4.5.11).

The draws before and after are shown in the following table (run
bench-03). The figures of release 1.1 judged the tile on the cluster's
bench.

============================ ============ ============ =======
Draw                         Release 1.1  Release 1.2  Bar
============================ ============ ============ =======
tile, seed 1                 27 of 30     28 of 30     26
tile control, seed 1         17 of 20     20 of 20     14
tile, seed 2                 23 of 30     27 of 30     26
tile control, seed 2         18 of 20     19 of 20     14
cluster, seed 1              26 of 30     27 of 30     26
cluster control, seed 1      16 of 20     17 of 20     14
cluster, seed 2              27 of 30     28 of 30     26
cluster control, seed 2      18 of 20     19 of 20     14
tile, seed 3                 ..           28 of 30     26
tile control, seed 3         ..           19 of 20     14
cluster, seed 3              ..           24 of 30     26
cluster control, seed 3      ..           15 of 20     14
============================ ============ ============ =======

The draw of seed 3 was run once, on the final benches, and no test was
changed for it. The cluster's misses its bar with 24 of 30; its six
survivors are listed in run bench-03.

The tile's power at the workload was 51.692 mW on the cluster's bench and
is 51.694 mW on its own bench. A first version of the tile's workload run,
with less idle time around its loads and unloads, gave 53.346 mW; the
figure moved with the activity source alone.

2.4 Runs behind the release
---------------------------

============ =================================================================
Run          What it gave
============ =================================================================
bench-03     the tile's own bench, the cluster's new cases, the draws of
             seeds 1, 2 and 3 at both levels, the mutant proofs
tile-17      SIGNOFF PASS on the tile with its own bench, 28 checks
cluster-15   SIGNOFF PASS on the cluster, 29 checks, the levels check
             and the nine goals included
flat-08      the own checks on the sign-off netlists and parasitics of both
             levels, the same as flat-07
============ =================================================================

The release run, release-03, is recorded after the release commit: from
a fresh clone of it, ``make signoff`` under the release bars ended SIGNOFF
PASS on both levels (28 and 29 checks, the record checks within 2% of
runs/signoff.csv) with every own check passing, ``make handoff`` assembled
the hand-off folder, and the final DEF and netlist of each level and every
figure of the README's table came out the same.

2.5 What is open
----------------

Nothing in signoff/pending is open. The following stay open or unchecked.

- The cluster's draw of seed 3 catches 24 of 30, under its bar of 26.
- Most mutant proofs end undecided within their budgets, so those
  survivors' reasons rest on reading the RTL and on the benches passing.
  Two survivors of the tile's draws (the plane input gate's enable and the
  FMA clock enable) are seen only by the cluster's clock gating check.
- A ctrl_stop after the first update of a sweep is outside the tile's
  specified use (specification, section 4.5.11).
- The open items of release 1.1 (section 3.5) stand, except its second
  draw of the tile's mutants, which now passes.

2.6 Rebuilding and signing off again
------------------------------------

As for release 1.0 (section 4.5), from a clean checkout of the tag::

   make THREADS=14 SIGNOFF_FLAGS=--release signoff
   make THREADS=14 handoff

Release 1.1
===========

3.1 The release
---------------

Release 1.1 is the cluster of release 1.0, the same RTL and function,
laid out again to recover area, placed cells and power, and signed off
again at both levels and flat in ASAP7 at 850 MHz. The release commit is
the commit that adds these notes; it carries the git tag release-1.1.
Release 1.0 stays buildable from its tag, release-1.0.

The design files are those of the sign-off runs of section 3.4: the tile
of commit 951fe61 and the top of commit 0d1ff48. Between 0d1ff48 and the
release commit only records, documents and pictures changed. rtl/ and tb/
are those of release 1.0.

3.2 What changed from 1.0
-------------------------

- Cluster outline 648 x 295 um, from 648 x 308 um. The spine is 37.02 um
  high, derived in the specification (section 8.2) from the top's cells at
  55% utilization, the tracks that the global route's congestion map shows
  across it and the reach of the tile pins to their stages, in place of the
  round 50 um of release 1.0.
- Tile flow: scan chains restitched leaf by leaf after the clock tree; the
  SRAMs clocked two buffer levels above their nearest leaf on a BUFx4 of
  their own; the placer's resized buffers not kept; hold cells with slack
  beyond 5 ps removed at the route stage; input port paths under 12 ps of
  hold given a delay cell; clock tree leaves of up to 30 flops within 60 um
  under a BUFx16f root.
- Top flow: signal wires estimated on M4 and M5; the placer's buffers
  removed after global placement; tie cells for the tiles' constant inputs
  beside each tile, and buffers for the far halo pins; the top's registers
  balanced 34 ps ahead of the tiles; tile port pads sized to the shortfall;
  spare hold cells removed in the eco stage against their class margins;
  setup repair without remapping or gate cloning; the tile tree's branch
  buffers driving the tile pins without column buffers; the trunk at twice
  the spacing on M6 and M7; the halo links' launch registers on a clock
  buffer of their own; detoured input wires routed again and far-reaching
  port buffers strengthened in the eco stage.
- Goals of this release in both levels' sign-off configurations: the
  cluster's die area at most 192,000 um2, the top's placed cells at most
  29,000, the tile's at most 39,000, and power no higher than release 1.0's.
- Insertion is judged at the latest arrival without derates, in a timing
  session of its own, with the midway and the late arrival beside it.
- The power is given split into the SRAMs' Liberty power, the limits'
  allowance and the cells (integration notes, section 8).
- Both levels' placed cells are counted by class at every stage, with the
  cause of each class (runs/cells-04).

3.3 What it recovered
---------------------

The following table shows the figures of release 1.1 against those of
release 1.0 (runs tile-14, cluster-12 and flat-05).

======================================= ============= ============= ==============
Figure                                  Release 1.0   Release 1.1   Target
======================================= ============= ============= ==============
cluster die area                        199,584 um2   191,160 um2   192,000 (goal)
cluster width over height               2.10          2.20          1.8 to 2.2
top placed cells                        32,187        28,680        29,000 (goal)
tile placed cells                       40,846        38,169        39,000 (goal)
cluster placed cells, all levels        358,955       334,032       ..
tile power at the workload              51.734 mW     51.692 mW     51.7343 (goal)
cluster power with its tiles            422.845 mW    422.562 mW    422.845 (goal)
tile setup at SS / hold at FF           +57.8 / +7.8  +61.3 / +8.4  0
top setup at SS / hold at FF            +107.1 / +9.4 +72.6 / +6.7  0
flat setup at SS / hold at FF           +21.5 / +7.8  +34.4 / +2.8  0
insertion at SS without derates         594.5 ps      581.4 ps      600 ps
skew at SS, midway                      44.2 ps       72.3 ps       100 ps
least tile port margin                  7.3 ps        1.9 ps        0
drop sum, VDD                           0.954%        0.954%        3%
======================================= ============= ============= ==============

The figures of release 1.1 come from tile-16, cluster-14 and flat-07.

3.4 Runs behind the release
---------------------------

============ =================================================================
Run          What it gave
============ =================================================================
cells-04     both levels' placed cells by class and stage, with trials B1
             to B9 at the top
gap-02       the tile port losses from the eco stage to flat timing, measured
             again on this layout
tile-16      SIGNOFF PASS on the routed tile, 28 checks, with both goals
cluster-14   SIGNOFF PASS on the routed top with the tile's views and GDS in
             it, 29 checks, the levels check and the nine goals included
flat-07      the own checks on the sign-off netlists and parasitics of both
             levels: flat timing in func and shift at SS and FF, every tile
             port against its budget, insertion and skew at every flop, both
             fixed latencies, reset and scan simulation, SLVT share, drop sum
============ =================================================================

The release run, release-02, is recorded after the release commit: from
a fresh clone of it, ``make signoff`` under the release bars ended SIGNOFF
PASS on both levels (28 and 29 checks, the record checks within 2% of
runs/signoff.csv) with every own check passing, ``make handoff`` assembled
the hand-off folder, and every figure of the README's table came out the
same. Its hand-off labels the midway clock arrival with the insertion
limit in clock/clock.txt, where insertion is judged without derates
(581.4 ps); the script was corrected after the release (release-02,
section 3).

3.5 What is open
----------------

Nothing in signoff/pending is open, and every target of the README's table
and every goal is met. The following are weaker than in release 1.0, or
stay open or unchecked; the README, the testbench description and the
integration notes, section 10, list them with their reasons.

- Flat hold at FF is +2.8 ps on the east halo link's outputs, and the least
  tile port margin +1.9 ps on input hold at FF, against +7.8 and 7.3 ps in
  release 1.0. The eco stage reads the cluster's outputs against a
  reference register that shares most of their clock path, and so reads
  the east link's outputs about 30 ps better than flat timing does
  (runs/flat-07, section 3).
- The eco stage's tile port margins lie 1 ps under the specification's rule
  on NoC and control inputs (run gap-02).
- The top's placed cells lie 320 under their goal, and the tile's power
  0.04 mW under its goal; a rebuild that moves either by that much misses.
- Skew over every flop rose from 44.2 to 72.3 ps, as the top's registers
  are now clocked about 34 ps ahead of the tiles' on purpose (specification,
  section 8.3).
- The plan's cell budgets (about 25,000 a tile and 17,000 at the top) were
  set for two FMA pipes; at three pipes the cluster places 334,032 cells,
  within every level's ceiling.
- The chip reduction network may take at most 91 cycles for its round trip.
- Mutation survivors of both draws, each listed with its reason in the
  testbench description; a second draw (--seed 2) caught 23 of the tile's
  30 mutants (run bench-02), against 85%.
- DRC is sampled by windows; LVS traces metal without device extraction;
  compare points of the RTL check rest on random cycles; the drop is
  computed with ideal supplies at the strap pins; the SRAM views are
  typical only and their cells empty in the GDS; the three SPEF corners of
  a level are one extraction; no test patterns are handed over and no
  metal fill is inserted.

3.6 Rebuilding and signing off again
------------------------------------

As for release 1.0 (section 4.5), from a clean checkout of the tag::

   make THREADS=14 SIGNOFF_FLAGS=--release signoff
   make THREADS=14 handoff

Release 1.0
===========

4.1 The release
---------------

Release 1.0 is the eight-tile conjugate-gradient cluster at FMA_PIPES = 3,
signed off at both levels and flat in ASAP7 at 850 MHz. The release commit
is 334e69a, which added the notes of release 1.0; it carries the git tag release-1.0.
The design files (rtl/, constraints/, flow/, tools/, macros/, signoff/ and
the Makefile) are those of the sign-off runs of section 4.3: between commit
67ab60b, where the top was last rebuilt, and the release commit, only
records, documents, the own checks' scripts and the Makefile's order of the
two sign-off runs changed.

4.2 What the release holds
--------------------------

The repository holds the sources of every result, listed in the following
table.

=================== ==========================================================
Folder              Content
=================== ==========================================================
rtl/                the RTL of cgt_tile and cgt_cluster, one module a file
tb/                 the self-checking testbench, the clock gating check, the
                    reset and scan simulations
model/              the bit-exact reference model and its tests
constraints/        the constraints of each level in func and shift mode
flow/               floorplan, grid, placement, clock, routing, eco, final
                    and stream scripts of each level
scripts/            the project's own checks and the hand-off assembly
signoff/            the sign-off configurations and the specification's
                    limits
tools/              the make include, the synthesis script and the versions
                    of the four installed tools, and which step each runs
doc/                specification, interface, design review, integration
                    notes and these notes
runs/               the run table, runs/signoff.csv and a record of each run
                    that decided something
=================== ==========================================================

The views are built, not committed. ``make handoff`` builds both levels from
the sources to GDS, runs the sign-off command where an input changed, and
assembles build/handoff, whose 41 files are listed in the integration
notes, section 9: the assembled GDS with the tile's GDS in it and the tile's
own GDS, the LEF and Liberty (SS, TT, FF) of both levels, the final
netlists, SPEF and SDC of both levels, the tile's budget set with the
margins that flat timing found in all eight placements, the flat timing and
clock reports, both fixed latencies of every tile, the drop of both levels
and their sum, and a manifest with the size, sha256, commit and origin of
each file.

4.3 Runs behind the release
---------------------------

The release rests on the runs in the following table, each recorded in
runs/ with excerpts of its reports.

============ =================================================================
Run          What it gave
============ =================================================================
tile-14      SIGNOFF PASS on the routed tile, 27 checks (fresh clone, 4da67f3)
cluster-12   SIGNOFF PASS on the routed top with the tile's views and GDS in
             it, 28 checks, the levels and goals checks included (67ab60b)
flat-05      the own checks on the sign-off netlists and parasitics of both:
             flat timing in func and shift at SS and FF, every tile port
             against its budget, clock insertion and skew at every flop,
             both fixed latencies, reset and scan simulation, SLVT share,
             drop sum
margin-01    the largest chip reduction round trip (91 cycles) at which an
             iteration stays within 2,048 cycles
handoff-01   the first hand-off folder, from the build of those runs
release-00   the sign-off command's release bars on that build: SIGNOFF PASS
             on both levels, the record checks within 2% of runs/signoff.csv
release-01   the release run: make signoff with the release bars, then make
             handoff, from a fresh clone of the release commit on an empty
             build folder at fourteen threads; SIGNOFF PASS on both levels
             (28 and 29 checks), every own check passing, every figure the
             same as tile-14, cluster-12 and flat-05
============ =================================================================

The figures of the targets table in the README come from tile-14,
cluster-12 and flat-05. The release run compares its figures with them,
through the record check of the sign-off command and in its record.

4.4 What is open
----------------

Nothing in signoff/pending is open, and every goal of the specification's
limits is met. The following stay open or unchecked, and are listed with
their reasons in the README, the testbench description and the integration
notes, section 10.

- The plan's cell budgets (about 25,000 a tile and 17,000 at the top) were
  set for two FMA pipes. At three pipes the cluster places 358,955 cells,
  within every level's ceiling.
- The chip reduction network may take at most 91 cycles for its round trip.
- Mutation survivors: 4 of the tile's first draw and 3 of its control draw,
  4 and 5 of the cluster's, each with its reason. The clock gating check
  catches three of them outside the sign-off bench.
- A second mutation draw (--seed 2, run review-01, after the release)
  caught only 20 of the tile's 30 mutants on this release, against 85%,
  and passed the cluster's bars. Cases added after the release raised it
  to 23 of 30 (run bench-02).
- DRC is sampled by windows; LVS traces metal without device extraction;
  180 compare points of the tile and 60 of the top rest on random cycles in
  the RTL check; the drop is computed with ideal supplies at the strap pins;
  the SRAM views are typical only and their cells empty in the GDS; the
  three SPEF corners of a level are one extraction.
- Flat setup inside a tile reads about 36 ps below the tile's own run.
- No test patterns are handed over, and no metal fill is inserted.

4.5 Rebuilding and signing off again
------------------------------------

From a clean checkout, with the tools that the README names:

::

   make THREADS=8 SIGNOFF_FLAGS=--release signoff
   make THREADS=8 handoff

The first builds both levels from the sources to GDS, runs the sign-off
command on the tile and then on the cluster under the release bars, and runs
the own checks; the second assembles build/handoff from those runs without
running them again. Built at 14 threads, every stage's database and the final
DEF and netlist of both levels were the same, byte for byte, as those built
at 7 (the cluster's last three stages ran at 12 there); the GDS files were
not compared, since they hold the time they were written. With SIGNOFF_FLAGS=--record, the runs write
their figures to runs/signoff.csv instead, for a later record check.
