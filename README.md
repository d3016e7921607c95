# jayapura-cgt

jayapura-cgt is the eight-tile pipelined conjugate-gradient cluster of a
structured-grid pressure-solver accelerator, in ASAP7 at 850 MHz. A cluster
solves the five-point Poisson operator on a 64 x 64 subgrid with the
pipelined (communication-hiding) form of CG. It holds eight copies of a
hardened tile (cgt_tile, 142 x 119 um: six 256x64 plane SRAMs, one 64x64
halo SRAM, two FP32 FMA pipes) around a central spine (cgt_cluster,
612 x 296 um: NoC load and unload port, partial-sum collector, scalar unit,
sequencer, register port and two cluster halo links).

![placed cluster, tiles as blocks and the spine's cells](doc/img/cgt_cluster_placed.png)

## Status

**Both levels are signed off**: the whole sign-off command ended SIGNOFF
PASS on the routed tile (run tile-12, 27 checks) and on the routed cluster
top with the tile's views and GDS in it (run cluster-09, 29 checks, the
levels check included). The tile's run came from `make signoff` at commit
cfd7a49, which rebuilt both levels from synthesis to GDS on an empty build
folder; the top was then rebuilt with the hold repair of its level
crossings moved onto extracted wires (commit 27d55de, the tile unchanged)
and judged again in a whole run of its own. The project's own checks all
passed on the sign-off netlists and parasitics of those two runs (run
flat-04). The items still open stand in [signoff/pending](signoff/pending)
and below.

**RTL freeze** is declared at commit 9f77da3, and rtl/ has not changed
since. A later change to rtl/ needs a reason from a report, a review or a
failing test, named in its commit message.

The specification's targets against the measured results are shown in the
following table. Each figure names the run that gave it; runs.csv in
[runs/](runs/) gives each run's commit, and the run records quote the
reports. The bench, coverage and mutation figures come from the sign-off
runs tile-12 and cluster-09 (RTL and bench of commit cfd7a49, unchanged at
27d55de). Paths through the SRAMs rest on their typical-only timing views
with a 10% derate, so those figures, and the SRAMs' power and drop, are
estimates.

| Target | Limit | Measured | Met | Run |
|---|---|---|---|---|
| Tile setup at SS (0.63 V, 100 C), 5% OCV, 35 ps | 1.176 ns | +57.3 ps | yes | tile-12 |
| Tile hold at FF, 8 ps | 0 | +7.6 ps | yes | tile-12 |
| Cluster top setup at SS, by the tile's views | 1.176 ns | +62.9 ps | yes | cluster-09 |
| Cluster top hold at FF | 0 | +10.6 ps | yes | cluster-09 |
| Flat setup at SS, both levels extracted | 0 | +21.1 ps | yes | flat-04 |
| Flat hold at FF, both levels extracted | 0 | +8.6 ps | yes | flat-04 |
| Clock insertion, every flop of all tiles and the top | 600 ps | 581.1 ps | yes | flat-04 |
| Clock skew, same flops | 100 ps | 44.7 ps | yes | flat-04 |
| Tile port budgets in all eight placements | budget set | least margin 0.4 ps (output hold, FF) | yes | flat-04 |
| Partial-sum and scalar latencies, all tiles | 3 cycles | 3 stages each | yes | flat-04 |
| Sweep, sustained workload, FMA_PIPES = 2 | 2,048 cycles | 2,048 | yes | cluster-09 |
| Reduction round trip | 2,048 cycles | 204 | yes | cluster-09 |
| Iteration | 2,304 cycles (requirement 2,048) | 2,279 | bound yes, requirement no | cluster-09 |
| SLVT share, each level and in all | 35% | 0% | yes | flat-04 |
| Static drop, tile plus top, each rail | 3% (1% + 2%) | 0.476% + 0.510% = 0.986% | yes | tile-12, cluster-09 |
| Power at the workload, cluster with its tiles | none set | 409.6 mW | - | cluster-09 |
| Tile starting utilization | 54% | 53.7% | yes | tile-07 |
| Plain channels between tiles | 12 um | 11.792 um | yes | cluster-04 |
| Routing layers | tile M6, top M7 | M6, M7 | yes | tile-12, cluster-09 |
| Cells, tile (budget 25,000, ceiling 50,000) | 50,000 | 27,577 synthesised, 32,533 placed | ceiling yes, budget no | tile-12 |
| Cells, top (budget 17,000, ceiling 34,000) | 34,000 | 22,800 synthesised, 32,317 placed | ceiling yes, budget no | cluster-09 |
| Coverage of lines and branches | 90% | 98.9%, 98.4% (tile alone 99.6%, 98.8%) | yes | cluster-09, tile-12 |
| Mutants caught, cluster's draw | 85% of 30, 70% of 20 | 28, 17 | yes | cluster-09 |
| Mutants caught, tile's draw | 85% of 30, 70% of 20 | 26, 15 | yes | tile-12 |
| DRC and LVS, tile | no marker | passed (DRC on 36 of 180 windows) | yes | tile-12 |
| DRC and LVS, cluster | no marker | passed (DRC on 372 of 1,860 windows) | yes | cluster-09 |

The sign-off command's own size limit counts synthesised cells, at most 1.5
times the specification's setting, and both levels pass it; the placed
ceiling of twice the budget is judged here, and both levels meet it.

![routed cluster top, tiles as their abstracts](doc/img/cgt_cluster_final.png)

## Closed and open

Closed:

- Specification, interface, review table and integration notes; the
  bit-exact reference model and its cases; the full RTL of both levels at
  FMA_PIPES = 2; the self-checking testbench (12 runs, all passing) with
  every design-review case covered.
- Both levels placed, routed, filled and streamed to GDS, the cluster's GDS
  holding the tile's; full scan at both levels (21 chains shifted in
  simulation); the clock trunk and trees within the insertion and skew
  limits; the two fixed latencies.
- Sign-off: SIGNOFF PASS on both levels, flat timing across both levels in
  both modes at SS and FF, the four-state reset simulation, the scan shift,
  the SLVT share and the sum of both levels' drop, each own check also seen
  to fail on a bad input (`make check-demos`).
- CI: model tests, lock, design, bench, coverage and mutation checks, the
  clock gating check, the tile through global placement with its
  constraint, equivalence and floorplan checks, and the early checks of
  both levels.

Open:

- An iteration takes 2,279 cycles against the requirement's 2,048, because
  every update of a sweep needs the scalars of the sweep before at two FMA
  pipes. The specification's goal of 2,304, which sign-off judges, is met.
- Cells are over the budgets, though within the ceilings: the cluster
  places about 292,600 cells in all (8 x 32,533 + 32,317) against about
  217,000, mostly scan flops, the delay cells of hold repair (3,279 at the
  top, 1,208 of them on port inputs; runs/cluster-09.rst) and the links'
  buffers.
- The thinnest flat margin is 0.4 ps of tile output hold at FF (u_tile_2,
  flat-04): it passes and leaves no room. The eco stage keeps 15 ps there
  on its own extraction, and the views and sign-off's extraction take most
  of it.
- Mutation survivors: 4 of the tile's first draw, 5 of its control draw,
  2 and 3 of the cluster's; each is listed with its reason in
  [tb/README.rst](tb/README.rst). Two tile mutants are caught only by the
  neighbours run with seed 2, and by no directed case.
- Not checked in full: DRC is sampled by windows (36 of 180 in the tile, 372
  of 1,860 at the top); the RTL check leaves 120 compare points of the tile
  and 60 of the top on 20,000 random cycles; LVS traces metal to the cells'
  pins, as the kit has no LVS deck; the drop is computed with ideal supplies
  at every strap pin, not at bump positions; the SRAMs have typical-only
  views.

## Documents

- [Specification](doc/spec.rst): function, arithmetic, micro-architecture,
  port budgets, floorplan and clock plan.
- [Interface](doc/interface.rst): ports, registers, protocols, resets and
  the outcome of requests that meet.
- [Design review](doc/design_review.rst): faults found in the plan, their
  fixes and the runs that cover them.
- [Integration notes](doc/integration.rst): hand-off views, the clock
  latency that the port budgets assume, resets, links and scan.
- [Testbench](tb/README.rst): the runs of the self-checking testbench.
- [Runs](runs/): the run table and a record of each run that decided
  something.
- [Tools](tools/README.rst): the tools that each step uses, and their
  versions.

## Building and testing

The project needs the installed sign-off command `signoff` (version 1.6d),
the ASAP7 platform of the open flow in `$FLOW_HOME`, Python 3 with numpy
and pytest, and the synthesis, place-and-route, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst). `build/` holds every
result and can be removed at any time.

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, the sign-off command's lock, design
and bench checks and the mutation check of the cluster, the clock gating
check (the bench's eleven tests with the check bound into every tile, about
15 seconds), the tile through global placement with its constraint,
equivalence and floorplan checks, and the early constraint checks of both
levels. It took 18 minutes from a fresh
clone at commit 48a3e1b (and at cd87b2f), at the default of 4 cores on
this machine, most of it the mutation check.

`make signoff` rebuilds both levels from the sources to GDS, runs the
sign-off command on the tile and then the cluster, and runs the project's
own checks (four-state reset simulation, scan shift through every chain,
SLVT share, the sum of both levels' static drop and flat timing across both
levels). `make THREADS=8 signoff` took about 1 hour 45 minutes on this
machine, most of it the sign-off runs' DRC, RTL and mutation checks;
SIGNOFF_FLAGS=--record also writes the runs' figures to runs/signoff.csv.
`make check-demos`, after it, runs each own check once on a bad input,
where each must fail (the flat check's demonstrations are in
runs/flat-01.rst). `make help` lists every target.
