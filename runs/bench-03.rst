..
   ---------------------------------------------------------------------------
   bench-03.rst
   The tile's own bench, survivor cases and mutant proofs
   ---------------------------------------------------------------------------

==========================================================
bench-03: the tile's own bench, survivor cases and proofs
==========================================================

1 Run
=====

Up to release 1.1 the tile's sign-off bench was the cluster's, with the
tile inside the cluster, so its far halo port was always a boundary and its
other ports were driven only as the cluster connects them. The tile now has
a testbench of its own at its ports (tile testbench description), written
from the specification's section 4.5, which was extended for it (commit
a6a7553), and from the reference model. It has a neighbour model on each of
the four halo ports and eleven runs, and it is the tile configuration's
sign-off bench. The cluster's bench gained cases for the survivors that its
description listed as needing one (commit a1e252c). Survivors said to
change nothing at the ports were planted as patches of the RTL and given
to the equivalence tool (``make mutant-proofs``, commit eaf22bf).

The mutation figures come from these sign-off runs, each into a folder of
its own, on the benches of commit 3c7cd82 (tile) and a1e252c (cluster)::

   signoff run -j 5 signoff/cgt_tile.toml    --only bench,coverage,mutants
   signoff run -j 5 signoff/cgt_tile.toml    --seed 2 --only bench,mutants
   signoff run -j 5 signoff/cgt_cluster.toml --only bench,coverage,mutants
   signoff run -j 5 signoff/cgt_cluster.toml --seed 2 --only bench,mutants

and, once both benches were final, one draw of seed 3 on each level,
reported as it came.

2 Results
=========

Every bench run passed at RTL, and in gatesim on both netlists of each level
(22 of 22 items in the tile, 24 of 24 in the cluster). The draws before and
after are shown in the following table. The figures before are those of
release 1.1 (tile-16, cluster-14 and bench-02), where the tile was judged on
the cluster's bench.

============================ ============ ============ =======
Draw                         Release 1.1  bench-03     Bar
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

Coverage is 99.9% of lines and 99.8% of branches in the tile's run (only
the default arm of a case in cgt_stencil is not reached), and 99.2% and
99.1% in the cluster's. The tile's eleven runs take 42 s with their build
in the bench check, the cluster's 79 s.

The draw of seed 3 was run once, after the benches were final, and no test
was changed for it. The tile's passes with 28 of 30 and 19 of 20 (survivors:
two mutants of the FMA operand selects in cgt_update and the drain term of
the far port's solve_active). The cluster's misses its bar of 26 of 30
with 24::

   FAIL  mutants      1 of 2 items passed, 914 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Its six survivors are the NaN test of g in the scalar unit (bit 21 of the
fraction), last_writer[1] of tile 3's write arbiter, a tag constant in the
result test of tile 4's update, the reduction counter's reset in the
sequencer, a constant of the leading-zero count in tile 4's stencil adder,
and the clock pin of tile 1's FMA gate. The control draw's five are the
stencil's slot compare in tile 0, the scalar load of tile 3's interface,
begin_sweep in the taken count of tile 0's spine port, and the tail and
since_last counters of two tiles' sweep control. None was analysed further.

3 Cases
=======

The tile's bench found no fault in the RTL. Its runs cover what the
specification's section 4.5 gives: plane loads and unloads of all six
planes, every sweep kind, four live neighbours with the far port carrying
points and credits, boundary ports with stray inputs, credit starvation and
withheld points on each port, a whole ring of credits at once, a burst of
spine points while another side holds the write port, all four sides
released in one cycle, a sweep held until ctrl_sweep_cycles saturates,
ctrl_stop in a front and with a start, ctrl_link_down on west and east, and
rst_n in mid-traffic with an access in the first cycle allowed after each.
Its first version failed on the final netlist in every run (a race between
the bench's drives and the netlist's clock tree), and passes since the
tile's clock lags the bench's by a quarter period (commit d83deb2).

The workload run first ran 23,679 cycles and gave 53.346 mW at the
workload, since its loads and unloads had less idle time than tile 0 has in
the cluster's workload run. Its waits and gaps now repeat the times that a
probe of the cluster's workload run read at tile 0's ports (loads from
cycle 209 to 1,548, first start at 2,419, last sweep done at 22,215, reads
from 23,704 to 30,159, end at 30,785), and the tile bench's run then reads
216, 1,630, 2,422, 22,273, 23,764 to 30,207, and 30,832 (36.3 us, against
36.2 us). The tile's power at the workload is then 51.694
mW, against 51.692 mW on the cluster's bench in release 1.1; the figure
moved only with the activity source.

The cluster's new cases are a deep cancellation in FMA pipe 2 of the inner
tiles, tile 0's west and east points meeting at its ring's write port,
tile 3 ending two sweeps running last, a sweep held past 65,535 cycles, and
both links starved of credits to check the rows' alternation. No case in the
cluster builds a burst of three spine points into one tile (a probe found no
third arrival into a full arrival queue in any run); the tile's bench builds
it.

4 Proofs
========

Each survivor whose reason says that it changes nothing at the ports was
proved against the original RTL, at the level and with the inputs held that
the reason names, as the following table shows. A proof that did not finish
leaves the reason resting on reading the RTL and on the benches passing
with the mutant planted.

=========================================== ================ ====================================
Mutant                                      Level, held      Outcome
=========================================== ================ ====================================
halo_port ring_avail term stuck at 1        cgt_halo_port    not equal, 5 cycles (caught by the
(failure demonstration)                                      benches, as expected)
halo_port start_count bit 2 at the adder    cgt_halo_port    proved equal
halo_port granting stuck at 1, spine        cgt_cluster,     undecided within 900 s
                                            scan held at 0
halo_port send_credits[3] stuck at 0, spine cgt_cluster      undecided within 900 s; caught by
                                                             the tile's bench
scalar_unit deciding reset to 1             cgt_scalar_unit  undecided within 300 s
scalar_unit infinite or NaN b test          cgt_scalar_unit  undecided within 600 s
sweep_ctrl HALO start and scalars_loaded    cgt_sweep_ctrl   undecided within 300 s
sweep_ctrl next_read[2] in write_go         cgt_tile         undecided within 480 s (not equal at
                                                             cgt_sweep_ctrl with free inputs)
sweep_ctrl cycle_count reset bit 6          cgt_sweep_ctrl   undecided within 300 s
fma bit 74 of -sum_3                        cgt_fma          undecided within 600 s
halo_fetch advance in side_point            cgt_tile         undecided within 480 s
stencil slot index of the head's flag       cgt_tile         not equal at ctrl_nonfinite, 99
                                                             cycles; now caught by the tile bench
halo stage_collide ring compare             cgt_tile, regfile not equal at halo_spine_rx_credit,
                                            model            421 cycles; now caught by the tile
                                                             bench; undecided at the cluster
clock gate and FMA clock enable mutants     cgt_tile         undecided within 480 s
=========================================== ================ ====================================

Two reasons were wrong: the stencil's slot index and the ring compare show
at the tile's ports. The tile's bench now catches both, with a HALO after
an INIT that leaves non-finite flags behind, and with the credit timing of
a spine burst whose write meets a read of its word. At the cluster, where
the far port is a boundary, neither proof finished.

5 Not checked
=============

Most proofs ended undecided, so their reasons rest on reading and on the
benches passing. The clock gating check (the cluster bench's description,
section 3) is the only check that sees the two gating survivors of the
tile's draw. The cluster's draw of seed 3 misses its bar, and its survivors
were not analysed. A stop after the first update of a sweep is outside the
tile's specified use (specification, section 4.5.11), and no run makes one.
