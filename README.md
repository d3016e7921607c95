# jayapura-cgt

jayapura-cgt is the eight-tile pipelined conjugate-gradient cluster of a
structured-grid pressure-solver accelerator, in ASAP7 at 850 MHz. A cluster
solves the five-point Poisson operator on a 64 x 64 subgrid with the
pipelined (communication-hiding) form of CG. It holds eight copies of a
hardened tile (cgt_tile, 151 x 125 um: six 256x64 plane SRAMs, one 64x64
halo SRAM, three FP32 FMA pipes) around a central spine (cgt_cluster,
648 x 308 um: NoC load and unload port, partial-sum collector, scalar unit,
sequencer, register port and two cluster halo links).

![placed cluster, tiles as blocks and the spine's cells](doc/img/cgt_cluster_placed.png)

## Status

**Both levels are signed off at FMA_PIPES = 3**, the setting that meets an
iteration of 2,048 cycles: the whole sign-off command ended SIGNOFF PASS on
the routed tile (run tile-14, 27 checks) and on the routed cluster top with
the tile's views and GDS in it (run cluster-12, 28 checks, the
levels check included), and every goal of the specification's limits is
met. Both runs came from a fresh clone on an empty build folder: the tile
at commit 4da67f3, and the top rebuilt at commit 67ab60b with the hold of
paths into tile inputs moved to the eco stage (the tile unchanged). The
project's own checks all passed on the sign-off netlists and parasitics of
those two runs (run flat-05). [signoff/pending](signoff/pending) holds no
open item. The lock check has no locked copy beside a fresh clone and was
not applicable there; in the working checkout `signoff lock` passes on the
same limits files.

**RTL freeze** is declared again at commit 1243e3c, which set FMA_PIPES to
3, and rtl/ has not changed since. A later change to rtl/ needs a reason
from a report, a review or a failing test, named in its commit message.

**Release 1.0** is stated at the release commit 334e69a (tag
release-1.0), the commit that adds the [release notes](doc/release.rst).
Its design files are those of the runs in the table below; only records,
documents, the own checks' scripts and the order of the two sign-off runs
in the Makefile changed after commit 67ab60b. The release run (run
release-01) cloned that commit afresh onto an empty build folder and ran
`make signoff` under the sign-off command's release bars, then `make
handoff`, at fourteen threads: SIGNOFF PASS on the tile (28 checks) and on
the cluster (29 checks, levels, goals and the record check included), every
own check passing, and the hand-off folder assembled with a clean tree. Its
figures equal every figure of the table below, and its databases,
netlists, views and parasitics are the same, byte for byte, as those of
tile-14 and cluster-12 (the GDS files differ only where the stream writes
its dates). What stays open is listed under Closed and open.

**After release 1.0** only the testbench, the case generator and its
cases changed (commits 80d154d to 222c160), with five new cases in the
special_values run for mutants that had survived. Commit 5576dde, with the
first two, was signed off again in full from a fresh clone under the
release bars (run bench-01: SIGNOFF PASS on both levels, every own check
passing); the later cases were judged by the bench, coverage, mutation and
gate-level checks of both levels (run bench-02). The coverage and mutation
rows of the table come from bench-02, and every other figure from the runs
it names, whose layouts are those of release 1.0.

The hand-off folder is built, not committed: `make handoff` builds both
levels from the sources, runs the sign-off command where an input changed,
and assembles build/handoff with a manifest that ties each file to its run
(integration notes, section 9; runs handoff-01 and release-01).

The specification's targets against the measured results are shown in the
following table. Each figure names the run that gave it; runs.csv in
[runs/](runs/) gives each run's commit, and the run records quote the
reports. Paths through the SRAMs rest on their typical-only timing views
with a 10% derate, so those figures, and the SRAMs' power and drop, are
estimates.

| Target | Limit | Measured | Met | Run |
|---|---|---|---|---|
| Tile setup at SS (0.63 V, 100 C), 5% OCV, 35 ps | 1.176 ns | +57.8 ps | yes | tile-14 |
| Tile hold at FF, 8 ps | 0 | +7.8 ps | yes | tile-14 |
| Cluster top setup at SS, by the tile's views | 1.176 ns | +107.1 ps | yes | cluster-12 |
| Cluster top hold at FF | 0 | +9.4 ps | yes | cluster-12 |
| Flat setup at SS, both levels extracted | 0 | +21.5 ps | yes | flat-05 |
| Flat hold at FF, both levels extracted | 0 | +7.8 ps | yes | flat-05 |
| Clock insertion, every flop of all tiles and the top | 600 ps | 584.7 ps (late arrival 624.2 ps) | yes | flat-05 |
| Clock skew, same flops | 100 ps | 44.2 ps | yes | flat-05 |
| Tile port budgets in all eight placements | budget set | least margin 7.3 ps (input hold, FF) | yes | flat-05 |
| Partial-sum and scalar latencies, all tiles | 3 cycles | 3 stages each | yes | flat-05 |
| Sweep, sustained workload | 2,048 cycles | 1,792 | yes | cluster-12 |
| Reduction round trip | 2,048 cycles | 204 | yes | cluster-12 |
| Iteration | 2,048 cycles | 2,021 (chip network up to 91 cycles) | yes | cluster-12, margin-01 |
| Cluster outline, width over height | 1.8 to 2.2 | 2.10 (648 x 308 um) | yes | cluster-12 |
| Tile outline against cells and macros at 54% | at most 0 | -684 um2 | yes | tile-14 |
| SLVT share, each level and in all | 35% | 0% | yes | flat-05 |
| Static drop, tile plus top, each rail | 3% (1% + 2%) | VDD 0.484% + 0.471% = 0.954%, VSS 0.447% + 0.445% = 0.892% | yes | tile-14, cluster-12 |
| Power at the workload, tile / cluster with its tiles | none set | 51.7 mW / 422.8 mW | - | tile-14, cluster-12 |
| Tile starting utilization | 54% | 54.0% | yes | tile-14 |
| Plain channels between tiles | 12 um | 11.864 um | yes | cluster-12 |
| Routing layers | tile M6, top M7 | M6, M7 | yes | tile-14, cluster-12 |
| Cells, tile (ceiling 50,000) | 50,000 | 35,444 synthesised, 40,846 placed | yes | tile-14 |
| Cells, top (ceiling 34,000) | 34,000 | 22,776 synthesised, 32,187 placed | yes | cluster-12 |
| Coverage of lines and branches | 90% | 99.1%, 98.7% (tile alone 99.6%, 99.1%) | yes | bench-02 |
| Mutants caught, cluster's draw | 85% of 30, 70% of 20 | 26, 16 | yes | bench-02 |
| Mutants caught, tile's draw | 85% of 30, 70% of 20 | 27, 17 | yes | bench-02 |
| DRC and LVS, tile | no marker | passed (DRC on 42 of 208 windows) | yes | tile-14 |
| DRC and LVS, cluster | no marker | passed (DRC on 403 of 2,015 windows) | yes | cluster-12 |

The plan's budgets of about 25,000 cells a tile and 17,000 at the top
(217,000 in all) were set for two FMA pipes. At three pipes the cluster
places 8 x 40,846 + 32,187 = 358,955 cells, within the ceilings of every
level; the specification gives the measured counts and their reasons
(section 9.1). The runs at two pipes (tile-12, cluster-09, flat-04) stay in
[runs/](runs/) as the planned-size configuration.

![routed cluster top, tiles as their abstracts](doc/img/cgt_cluster_final.png)

## Closed and open

Closed:

- Specification, interface, review table and integration notes; the
  bit-exact reference model and its cases; the full RTL of both levels at
  FMA_PIPES = 3; the self-checking testbench (12 runs, all passing) with
  every design-review case covered, and the clock gating check.
- Both levels placed, routed, filled and streamed to GDS, the cluster's GDS
  holding the tile's; full scan at both levels (21 chains shifted in
  simulation); the clock entry buffer at the pin, the trunk and trees
  within the insertion and skew limits; the two fixed latencies.
- Release 1.0 and its release run from a fresh clone (release-01), with
  the hand-off folder built by `make handoff`.
- Sign-off: SIGNOFF PASS on both levels, flat timing across both levels in
  both modes at SS and FF, the four-state reset simulation, the scan shift,
  the SLVT share and the sum of both levels' drop, each own check also seen
  to fail on a bad input (`make check-demos`).
- CI: model tests, lock, design, bench, coverage and mutation checks, the
  clock gating check, the tile through global placement with its
  constraint, equivalence and floorplan checks, and the early checks of
  both levels.

Open:

- The chip reduction network may take at most 91 cycles for its round trip,
  since an iteration takes 1,957 cycles plus the network's round trip. A
  word period of 6 cycles would gain about 250 cycles and is the first
  change to make if the chip's network is slower (runs/margin-01.rst).
- Cells are over the plan's budgets, though within the ceilings; the top's
  cells by class are in runs/cells-01.rst.
- Mutation survivors: 3 of the tile's draw, 3 of its control draw, and 4
  and 4 of the cluster's; each is listed with its reason in
  [tb/README.rst](tb/README.rst). The clock gating check catches three of
  them but runs outside the sign-off bench, so the draws do not count it.
  One tile mutant is caught only by the neighbours run with seed 2.
- A second draw of mutants (`--seed 2`) catches only 23 of 30 in the
  tile's configuration (20 of 30 at release 1.0, run review-01), against
  the bar of 85%, though 18 of 20 of its control draw and 27 of 30 and 18
  of 20 in the cluster's (run bench-02). The bench's score depends on the
  draw. Of the tile's seven survivors, five are reasoned unobservable at the
  ports or out of the simulator's reach, one needs a sweep of over 63,487
  cycles, and one a burst case that no run builds. DRC found no marker in two
  more draws of windows (seeds 2 and 3) at either level (review-01).
- Not checked in full: DRC is sampled by windows (42 of 208 in the tile,
  403 of 2,015 at the top); the RTL check leaves 180 compare points of the tile
  and 60 of the top on 20,000 random cycles; LVS traces metal to the cells'
  pins, as the kit has no LVS deck; the drop is computed with ideal
  supplies at every strap pin, not at bump positions; the SRAMs have
  typical-only views. Flat setup inside a tile reads about 36 ps below the
  tile's own run, since flat timing launches it on the whole of the
  cluster's clock path.

## Documents

- [Specification](doc/spec.rst): function, arithmetic, micro-architecture,
  port budgets, floorplan and clock plan.
- [Interface](doc/interface.rst): ports, registers, protocols, resets and
  the outcome of requests that meet.
- [Design review](doc/design_review.rst): faults found in the plan, their
  fixes and the runs that cover them.
- [Integration notes](doc/integration.rst): hand-off views and folder,
  pins and budgets, the clock latency that the port budgets assume, the
  chip reduction network, resets, links, scan and power.
- [Release notes](doc/release.rst): what release 1.0 holds, what is open
  and the runs behind it.
- [Testbench](tb/README.rst): the runs of the self-checking testbench.
- [Runs](runs/): the run table and a record of each run that decided
  something.
- [Tools](tools/README.rst): the tools that each step uses, and their
  versions.

## Building and testing

The project needs the installed sign-off command `signoff` (version 1.6d),
the ASAP7 platform of the open flow in `$FLOW_HOME`, Python 3 with numpy
and pytest (and sympy for the case generator, model/make_cases.py, which
writes the committed cases in tests/cases), and the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst). `build/` holds every result and can
be removed at any time.

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, the sign-off command's lock, design
and bench checks and the mutation check of the cluster, the clock gating
check (the bench's eleven tests with the check bound into every tile, about
15 seconds), the tile through global placement with its constraint,
equivalence and floorplan checks, and the early constraint checks of both
levels. It took 20 minutes from a fresh clone at commit a48b02c, with an
empty HOME, at the default of 4 cores on this machine, most of it the
mutation check.

`make signoff` rebuilds both levels from the sources to GDS (about five
minutes), runs the sign-off command on the tile and then on the cluster,
and runs the project's own checks (four-state reset simulation, scan shift
through every chain, SLVT share, the sum of both levels' static drop and
flat timing across both levels). To rebuild and sign off again, as the
release run does, from a clean checkout:

    make THREADS=8 SIGNOFF_FLAGS=--release signoff
    make THREADS=8 handoff

Under the release bars an open item fails, and the record check compares
the runs' figures with runs/signoff.csv (within 2%, a slack within 2% of
the period). With SIGNOFF_FLAGS=--record the runs write their figures to
runs/signoff.csv instead. The stages' databases came out the same at seven
and at fourteen threads. On this machine the tile's whole run (tile-14) took 40
minutes at seven threads beside another run, and the cluster's (cluster-12)
26 minutes at twelve, most of it DRC, the RTL check and the mutation
draws. `make handoff`, after it, assembles the hand-off folder
build/handoff with its manifest from those runs without running them again
(integration notes, section 9); `make check-demos` runs each own check once
on a bad input, where each must fail. `make help` lists every target.
