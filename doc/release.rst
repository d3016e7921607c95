..
   ---------------------------------------------------------------------------
   release.rst
   What release 1.0 of the cluster holds, and the runs behind it
   ---------------------------------------------------------------------------

================================
jayapura-cgt: release 1.0 notes
================================

1 The release
=============

Release 1.0 is the eight-tile conjugate-gradient cluster at FMA_PIPES = 3,
signed off at both levels and flat in ASAP7 at 850 MHz. The release commit
is the commit that adds these notes; it carries the git tag release-1.0.
The design files (rtl/, constraints/, flow/, tools/, macros/, signoff/ and
the Makefile) are those of the sign-off runs of section 3: between commit
67ab60b, where the top was last rebuilt, and the release commit, only
records, documents, the own checks' scripts and the Makefile's order of the
two sign-off runs changed.

2 What the release holds
========================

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

3 Runs behind the release
=========================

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

4 What is open
==============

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

5 Rebuilding and signing off again
==================================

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
