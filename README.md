# jayapura-cgt

jayapura-cgt is the eight-tile pipelined conjugate-gradient cluster of a
structured-grid pressure-solver accelerator, in ASAP7 at 850 MHz. A cluster
solves the five-point Poisson operator on a 64 x 64 subgrid with the
pipelined (communication-hiding) form of CG. It holds eight copies of a
hardened tile (cgt_tile, 151 x 125 um: six 256x64 plane SRAMs, one 64x64
halo SRAM, three FP32 FMA pipes) around a central spine (cgt_cluster,
648 x 295 um: NoC load and unload port, partial-sum collector, scalar unit,
sequencer, register port and two cluster halo links).

![placed cluster, tiles as blocks and the spine's cells](doc/img/cgt_cluster_placed.png)

## Status

**Release 1.0** (tag release-1.0, commit 334e69a) was the first signed-off release:
648 x 308 um, 358,955 placed cells, every target of its table met at
SIGNOFF PASS on both levels and in the own checks (runs tile-14,
cluster-12, flat-05, release-01). It stays buildable from its tag.

**Release 1.1** (tag release-1.1) is the current release: the same RTL
and function, laid out again to recover area, cells and power. The cluster
is 648 x 295 um (191,160 um2 against 199,584), the top places 28,680 cells
(32,187 at release 1.0) and each tile 38,169 (40,846), and the power at the
workload is 51.69 mW a tile and 422.56 mW for the cluster (51.73 and
422.85). The whole sign-off command ended SIGNOFF PASS on the tile at
commit 951fe61 (run tile-16, 28 checks, both goals included) and on the
cluster at commit 0d1ff48 (run cluster-14, 29 checks, the levels check and
the nine goals included), and the own checks on those sign-off netlists
and parasitics passed (run flat-07, FLAT CHECK PASS). Every target of the
table below is met. The release notes ([doc/release.rst](doc/release.rst))
say what changed from 1.0, what it recovered and what is open. The release
run from a fresh clone of the release commit 7351516 (run release-02:
`make signoff` under the release bars, then `make handoff`) passed on both
levels and in every own check, and gave every figure of the table below.
What changed in the layout flow and why, class by class of placed cell, is
in runs/cells-04; the tile port losses measured on this layout are in run
gap-02.

**RTL freeze** is declared at commit 1243e3c, which set FMA_PIPES to 3, and
rtl/ has not changed since. A later change to rtl/ needs a reason from a
report, a review or a failing test, named in its commit message.

The hand-off folder is built, not committed: `make handoff` builds both
levels from the sources, runs the sign-off command where an input changed,
and assembles build/handoff with a manifest that ties each file to its run
(integration notes, section 9; runs handoff-01 and release-01).

The specification's targets against the measured results of release 1.1
are shown in the following table, with release 1.0's figure beside
each. Each figure names the run that gave it; runs.csv in [runs/](runs/)
gives each run's commit, and the run records quote the reports. The
release 1.0 figures come from tile-14, cluster-12 and flat-05, and the
release 1.1 figures from tile-16 (commit 951fe61), cluster-14 (0d1ff48)
and flat-07. Paths
through the SRAMs rest on their typical-only timing views with a 10%
derate, so those figures, and the SRAMs' power and drop, are estimates.

| Target | Limit | Measured | Met | Release 1.0 | Run |
|---|---|---|---|---|---|
| Tile setup at SS (0.63 V, 100 C), 5% OCV, 35 ps | 1.176 ns | +61.3 ps | yes | +57.8 ps | tile-16 |
| Tile hold at FF, 8 ps | 0 | +8.4 ps | yes | +7.8 ps | tile-16 |
| Cluster top setup at SS, by the tile's views | 1.176 ns | +72.6 ps | yes | +107.1 ps | cluster-14 |
| Cluster top hold at FF | 0 | +6.7 ps | yes | +9.4 ps | cluster-14 |
| Flat setup at SS, both levels extracted | 0 | +34.4 ps | yes | +21.5 ps | flat-07 |
| Flat hold at FF, both levels extracted | 0 | +2.8 ps | yes | +7.8 ps | flat-07 |
| Clock insertion at SS, every flop of all tiles and the top, latest without derates | 600 ps | 581.4 ps (midway 569.4, late with derates 610.5) | yes | 594.5 ps | flat-07 |
| Clock skew, same flops | 100 ps | 72.3 ps | yes | 44.2 ps | flat-07 |
| Tile port budgets in all eight placements | budget set | least margin 1.9 ps (u_tile_6 input hold at FF) | yes | 7.3 ps | flat-07 |
| Partial-sum and scalar latencies, all tiles | 3 cycles | 3 stages each | yes | 3 stages | flat-07 |
| Sweep, sustained workload | 2,048 cycles | 1,792 | yes | 1,792 | cluster-14 |
| Reduction round trip | 2,048 cycles | 204 | yes | 204 | cluster-14 |
| Iteration | 2,048 cycles | 2,021 (chip network up to 91 cycles) | yes | 2,021 | cluster-14, margin-01 |
| Cluster outline, width over height | 1.8 to 2.2 | 2.20 (648 x 295 um) | yes | 2.10 | cluster-14 |
| Cluster die area (goal of this release) | 192,000 um2 | 191,160 um2 | yes | 199,584 um2 | cluster-14 |
| Tile outline against cells and macros at 54% | at most 0 | -439 um2 | yes | -684 um2 | tile-16 |
| SLVT share, each level and in all | 35% | 0% | yes | 0% | flat-07 |
| Static drop, tile plus top, each rail | 3% (1% + 2%) | VDD 0.484% + 0.470% = 0.954%, VSS 0.447% + 0.444% = 0.891% | yes | 0.954%, 0.892% | tile-16, cluster-14 |
| Power at the workload, tile (goal) | 51.7343 mW | 51.69 mW (SRAMs 39.28, cells 12.41) | yes | 51.73 mW | tile-16 |
| Power at the workload, cluster with its tiles (goal) | 422.845 mW | 422.56 mW (SRAMs 314.26, tile cells 99.27, top cells 9.03) | yes | 422.85 mW | cluster-14 |
| Tile starting utilization | 54% | 54.0% | yes | 54.0% | tile-16 |
| Plain channels between tiles | 12 um | 11.864 um | yes | 11.864 um | cluster-14 |
| Routing layers | tile M6, top M7 | M6, M7 | yes | M6, M7 | tile-16, cluster-14 |
| Cells, tile: ceiling 50,000, goal 39,000 | 39,000 | 35,444 synthesised, 38,169 placed | yes | 40,846 placed | tile-16 |
| Cells, top: ceiling 34,000, goal 29,000 | 29,000 | 22,754 synthesised, 28,680 placed | yes | 32,187 placed | cluster-14 |
| Coverage of lines and branches | 90% | 99.1%, 98.7% (tile alone 99.6%, 99.1%) | yes | 99.1%, 98.7% | cluster-14, tile-16 |
| Mutants caught, cluster's draw | 85% of 30, 70% of 20 | 26, 16 | yes | 26, 16 | cluster-14 |
| Mutants caught, tile's draw | 85% of 30, 70% of 20 | 27, 17 | yes | 27, 17 | tile-16 |
| DRC and LVS, tile | no marker | passed (DRC on 42 of 208 windows) | yes | passed | tile-16 |
| DRC and LVS, cluster | no marker | passed (DRC on 390 of 1,950 windows) | yes | passed | cluster-14 |

The SRAMs' power is their own Liberty power plus the allowance of 3 mW for
each 256x64 and 2 mW for each 64x64 that the specification's limits add
(20 mW a tile); the integration notes, section 8, give the split. At three
pipes the cluster places 8 x 38,169 + 28,680 = 334,032 cells (358,955 at
release 1.0), within the ceilings of every level; the specification gives
the counts and their reasons (section 9.1). The runs at two pipes
(tile-12, cluster-09, flat-04) stay in [runs/](runs/) as the planned-size
configuration.

![routed cluster top, tiles as their abstracts](doc/img/cgt_cluster_final.png)

## Closed and open

Closed:

- Specification, interface, review table and integration notes; the
  bit-exact reference model and its cases; the full RTL of both levels at
  FMA_PIPES = 3; the self-checking testbench (12 runs, all passing) with
  every design-review case covered, and the clock gating check.
- Both levels placed, routed, filled and streamed to GDS, the cluster's GDS
  holding the tile's; full scan at both levels (21 chains shifted in
  simulation); the clock entry buffer at the pin, the trunk and trees; the
  two fixed latencies.
- Release 1.0 and its release run from a fresh clone (release-01), and
  release 1.1 and its release run from a fresh clone of 7351516
  (release-02, both levels under the release bars), each with the hand-off
  folder built by `make handoff`.
- Release 1.1, the area recovery: the cluster's outline, the top's and
  the tile's placed cells and both levels' power within the goals of each
  level's sign-off configuration, at SIGNOFF PASS on both levels (tile-16,
  cluster-14); the placed cells counted by class and stage at
  both levels (runs/cells-04); the spine's height derived from what it
  holds (specification, section 8.2); the tile port losses measured again
  (gap-02); insertion judged without derates; the power split into the
  SRAMs' and the cells' parts (integration notes, section 8).
- Sign-off of release 1.1: SIGNOFF PASS on both levels; flat timing in
  func and shift at SS and FF, every tile port in its budget in all eight
  placements, insertion without derates (581.4 ps) and skew, both fixed
  latencies, the four-state reset simulation, the scan shift, the SLVT
  share and the sum of both levels' drop pass on it (flat-07). Each own check was also seen
  to fail on a bad input (`make check-demos`).
- CI: model tests, lock, design, bench, coverage and mutation checks, the
  clock gating check, the tile through global placement with its
  constraint, equivalence and floorplan checks, and the early checks of
  both levels.

Open:

- The hand-off folder of release 1.1 labels the midway clock arrival with
  the insertion limit in clock/clock.txt; insertion is judged without
  derates (581.4 ps), and the script gives that figure with the limit
  since the release (run release-02, section 3).
- Thinner margins than release 1.0: flat hold at FF is +2.8 ps on the east
  halo link's outputs and the least tile port margin 1.9 ps on input hold
  at FF (+7.8 and 7.3 ps at release 1.0). The eco stage reads the
  cluster's outputs against a reference register that shares most of the
  east link's clock path, and so reads them about 30 ps better than flat
  timing does; the launch registers' own clock buffer gives the margin
  (runs/flat-07, section 3). The top's placed cells lie 320 under their
  goal and the tile's power 0.04 mW under its goal.
- The tile port margins of the eco stage lie 1 ps under the rule of the
  specification on NoC and control inputs (section 4.6.1, run gap-02).
- The chip reduction network may take at most 91 cycles for its round trip,
  since an iteration takes 1,957 cycles plus the network's round trip. A
  word period of 6 cycles would gain about 250 cycles and is the first
  change to make if the chip's network is slower (runs/margin-01.rst).
- Cells are over the plan's budgets, though within the ceilings; both
  levels' cells by class are in runs/cells-04.rst.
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
  390 of 1,950 at the top); the RTL check leaves 180 compare points of the tile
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
- [Release notes](doc/release.rst): what releases 1.1 and 1.0 hold, what
  1.1 changed and recovered, what is open and the runs behind each.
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
levels. It took 23 minutes from a fresh clone at commit 7351516 (release
1.1), with an empty HOME, at the default of 4 cores on this machine, beside
the release run, most of it the mutation check.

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
and at fourteen threads. On this machine the tile's whole run (tile-16) took
about 33 minutes at fourteen threads, most of it the RTL check (1,962 s),
and the cluster's (cluster-14) about 20 minutes at fourteen, most of it DRC
(1,170 s) and the mutation draws (934 s). `make handoff`, after it, assembles the hand-off folder
build/handoff with its manifest from those runs without running them again
(integration notes, section 9); `make check-demos` runs each own check once
on a bad input, where each must fail. `make help` lists every target.
