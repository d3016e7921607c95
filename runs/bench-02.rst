..
   ---------------------------------------------------------------------------
   bench-02.rst
   Bench cases for the second draw's survivors
   ---------------------------------------------------------------------------

================================================
bench-02: cases for the second draw's survivors
================================================

1 Run
=====

review-01 found the tile's second mutation draw (seed 2) at 20 of 30. The
special_values run then gained three cases (commits a157e95 and 6e69aba):
an x of biased exponent 247 in tile 1, an r' that overflows to +inf in FMA
pipe 1 of tile 6, and a solve 7 whose network answers make p infinite in a
2^100 block of tile 0 and then feed it to FMA pipe 0 beside a finite
addend. Each mutant was first planted by hand in a scratch copy of the RTL
outside the repository, and the bench failed on it (the r plane of tile 6,
the r plane of tile 1 and the p plane of tile 0) and passed on the real
RTL. Only model/, tests/cases/ and tb/ changed; special_values now
simulates 130 us (108 us in bench-01), under a watchdog of 190 us.

The sign-off command then ran, each into a folder of its own, on the same
tb/, model/ and tests/ contents as commit 222c160::

   signoff run -j 3 signoff/cgt_tile.toml    --only bench,coverage,mutants
   signoff run -j 3 signoff/cgt_cluster.toml --only bench,coverage,mutants
   signoff run -j 3 signoff/cgt_tile.toml    --seed 2 --only bench,mutants
   signoff run -j 3 signoff/cgt_cluster.toml --seed 2 --only bench,mutants
   signoff run -j 6 signoff/cgt_tile.toml    --only bench,gatesim
   signoff run -j 8 signoff/cgt_cluster.toml --only bench,gatesim

The last two ran in a clone at 222c160 on the build of bench-01, whose
layouts are those of release-01.

2 Results
=========

Every bench run passed, at RTL and on both levels' netlists (gatesim 6 of
6 items in the tile, 24 of 24 in the cluster). The mutation figures are
shown in the following table.

============================ ============ ============ ============ =======
Draw                         release-01   bench-01     bench-02     Limit
============================ ============ ============ ============ =======
tile, seed 1                 26 of 30     27 of 30     27 of 30     85%
tile control, seed 1         17 of 20     17 of 20     17 of 20     70%
cluster, seed 1              26 of 30     26 of 30     26 of 30     85%
cluster control, seed 1      15 of 20     16 of 20     16 of 20     70%
tile, seed 2                 20 of 30     ..           23 of 30     85%
tile control, seed 2         18 of 20     ..           18 of 20     70%
cluster, seed 2              27 of 30     ..           27 of 30     85%
cluster control, seed 2      18 of 20     ..           18 of 20     70%
============================ ============ ============ ============ =======

Coverage is 99.1% of lines and 98.7% of branches in the cluster's run, and
99.6% and 99.1% in the tile's. The tile's second draw still fails::

   FAIL  mutants      all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

Of its seven survivors among the 30, one sits on the far halo port, which
is always a boundary in the cluster; three change nothing that the ports
can show as the RTL reads (a counter cleared before use, a negated sum that
never reaches bit 74, a credit count that never passes 2); one needs a
sweep longer than 63,487 cycles; one reads the same bits in the simulator
that sign-off uses; and one needs a burst of three spine points into one
tile that no case builds. The two survivors of its control draw are on the
far port and in a register that holds the same point when it is read.
The testbench description lists each with its reason.

3 Not checked
=============

The reasons that call a survivor unobservable rest on reading the RTL and
on planting the mutant and seeing the bench pass; none is a proof. The
burst case and a case for the inner tiles' FMA pipe 2 were not built. The
whole sign-off command did not run on 222c160; the checks that the new
cases can move (bench, coverage, mutants and gatesim) did.
