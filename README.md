# jayapura-cgt

jayapura-cgt is the eight-tile pipelined conjugate-gradient cluster of a
structured-grid pressure-solver accelerator, in ASAP7 at 850 MHz. A cluster
solves the five-point Poisson operator on a 64 x 64 subgrid with the
communication-hiding form of CG. It holds eight copies of a hardened tile
(cgt_tile: six 256x64 plane SRAMs, one 64x64 halo SRAM, two FP32 FMA pipes)
and a central spine (cgt_cluster: NoC load and unload port, partial-sum
collector, scalar unit, sequencer, register port and two cluster halo
links).

![placed tile](doc/img/cgt_tile_placed.png)

## Status

The design is **not signed off**. The figures below come from commit
`COMMIT` and the runs named in the table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.176 ns | | |

## Documents

- [Specification](doc/spec.rst): function, arithmetic, micro-architecture,
  floorplan and clock plan.
- [Interface](doc/interface.rst): ports, registers, protocols and resets.
- [Design review](doc/design_review.rst): faults found in the plan and the
  runs that cover them.
- [Integration notes](doc/integration.rst): hand-off views, clock latency
  at the ports, resets, links and scan.
- [Runs](runs/): the run table and a record of each run that decided
  something.
- [Tools](tools/README.rst): the tools that each step uses, and their
  versions.

## Building and testing

The project needs the installed sign-off command `signoff`, the ASAP7
platform of the open flow in `$FLOW_HOME`, Python 3 with numpy and pytest,
and the synthesis, place-and-route, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst). `build/` holds every result and
can be removed at any time.

The test command, which CI runs, is:

    make ci

`make signoff` rebuilds every level from a clean checkout and runs the
sign-off command and the project's own checks.
