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

The design is **not signed off**. Both levels are routed to GDS. The
routed tile's last whole sign-off run (tile-10) passed 25 checks, gate-level
simulation, equivalence, slack, DRC, LVS and drop among them, and left its
mutation draw open; it ended FAIL only on a pending row that it no longer
needed and on a figure missing from the sign-off table, both since mended.
The cluster's whole run (cluster-07) was stopped before DRC and the
mutation check ended, so it has no verdict yet. The items still open stand
in [signoff/pending](signoff/pending).

**RTL freeze** is declared at commit 9f77da3. A later change to rtl/ needs
a reason from a report, a review or a failing test, named in its commit
message.

The specification's targets against the measured results are shown in the
following table. Each figure names the run that gave it. The runs, their
commits and their reports are in [runs/](runs/) (runs.csv gives the commit
of each run); the bench, coverage and mutation figures come from commit
9f77da3. Paths through the SRAMs rest on their typical-only timing views
with a 10% derate, so those figures are estimates.

| Target | Limit | Measured | Met | Run |
|---|---|---|---|---|
| Tile setup at SS (0.63 V, 100 C), 5% OCV, 35 ps | 1.176 ns | +57 ps | yes | tile-09 C |
| Tile hold at FF, 8 ps | 0 | +8 ps | yes | tile-09 C |
| Cluster top setup at SS, by the tile's views | 1.176 ns | +439 ps | yes | cluster-07 |
| Cluster top hold at FF | 0 | +6 ps | yes | cluster-07 |
| Flat setup at SS, both levels extracted | 0 | -3.2 ps (reg_clk to clk bound) | no | flat-02 |
| Flat hold at FF, both levels extracted | 0 | -0.8 ps | no | flat-02 |
| Clock insertion, every flop of all tiles and the top | 600 ps | 580.6 ps | yes | flat-02 |
| Clock skew, same flops | 100 ps | 59.5 ps | yes | flat-02 |
| Tile port budgets in all eight placements | budget set | setup met; two bits 0.3 and 0.6 ps under the hold budget | no | flat-02 |
| Partial-sum and scalar latencies, all tiles | 3 cycles | 3 stages each | yes | flat-02 |
| Sweep, sustained workload, FMA_PIPES = 2 | 2,048 cycles | 2,048 | yes | bench |
| Reduction round trip | 2,048 cycles | 204 | yes | bench |
| Iteration | 2,304 cycles (requirement 2,048) | 2,279 | bound yes, requirement no | bench |
| SLVT share, each level and in all | 35% | 0% | yes | cluster-07 |
| Static drop, tile plus top | 3% (1% + 2%) | 0.48% + 0.10% | yes, by the levels' own reports | tile-09 C, cluster-07 |
| Tile starting utilization | 54% | 53.7% | yes | tile-07 |
| Plain channels between tiles | 12 um | 11.792 um | yes | cluster-04 |
| Routing layers | tile M6, top M7 | M6, M7 | yes | tile-09, cluster-07 |
| Cells, tile (plan about 25,000, ceiling 50,000) | 50,000 | 27,577 synthesised, 32,533 placed | ceiling yes, plan no | tile-09 C |
| Cells, top (plan about 17,000, ceiling 34,000) | 34,000 | 22,717 synthesised, 33,765 placed | ceiling yes, plan no | cluster-07 |
| Coverage of lines and branches | 90% | 98.9%, 98.4% | yes | bench |
| Mutants caught, cluster's draw | 26 of 30, 14 of 20 | 28, 17 | yes | bench |
| Mutants caught, tile's draw | 26 of 30, 14 of 20 | 22, 13 | no | tile-10 |
| DRC and LVS, tile | no marker | passed | yes | tile-10 |
| DRC and LVS, cluster | no marker | not judged (run stopped) | open | cluster-07 |

## Closed and open

Closed:

- Specification, interface, review table and integration notes; the
  bit-exact reference model and its cases; the full RTL of both levels at
  FMA_PIPES = 2; the self-checking testbench (11 runs, all passing) with
  every design-review case covered.
- Both levels placed, routed, filled and streamed to GDS, the cluster's GDS
  holding the tile's; the clock trunk and trees within the insertion and
  skew limits; the two fixed latencies.
- CI: model tests, lock, design, bench, coverage and mutation checks, the
  tile through global placement with its constraint, equivalence and
  floorplan checks, and the early checks of both levels.

Open:

- No level has a passing or open sign-off verdict yet. The tile's last
  whole run left only its mutation draw open once two bookkeeping items are
  mended; the cluster's was stopped with DRC and the mutants unjudged
  (signoff/pending).
- The tile's own mutation draw: 22 of 30 and 13 of 20 caught.
- Flat timing: 3.2 ps of setup on the bounded register-port crossing, 0.8 ps
  of hold at a cluster halo output, and two tile plane inputs under their
  hold budget by under 1 ps.
- The cluster's gate-level runs stopped on internal assertions, which are
  taken out since; four inputs of the top need port buffers routed.
- An iteration takes 2,279 cycles against the requirement's 2,048, because
  every update of a sweep needs the scalars of the sweep before at two FMA
  pipes.
- Cells are over the plan's estimates (the cluster places about 294,000
  cells in all against about 217,000), mostly scan flops, hold buffers and
  the cluster links' buffers.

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
and bench checks and the mutation check of the cluster, the tile through
global placement with its constraint, equivalence and floorplan checks, and
the early constraint checks of both levels. It takes about 10 minutes on
this machine, most of it the mutation check.

`make signoff` rebuilds both levels from the sources to GDS, runs the
sign-off command on the tile and then the cluster, and runs the project's
own checks (four-state reset simulation, scan shift through every chain,
SLVT share, the sum of both levels' static drop and flat timing across both
levels). `make help` lists every target.
