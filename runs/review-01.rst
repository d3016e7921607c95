..
   ---------------------------------------------------------------------------
   review-01.rst
   A second draw of mutants and DRC windows on release 1.0
   ---------------------------------------------------------------------------

==================================================
review-01: the second draw on the release build
==================================================

1 Run
=====

The sign-off command draws its mutants and its DRC windows with a fixed
seed, and `--seed` draws others for a review. On the build of the release
run (release-01, commit 334e69a), the drc and mutants checks of both levels
ran again with seed 2, each into a folder of its own, the tile at three
threads and the cluster at four::

   signoff run -j 3 signoff/cgt_tile.toml --seed 2 --only drc,mutants
   signoff run -j 4 signoff/cgt_cluster.toml --seed 2 --only drc,mutants

2 Results
=========

The second draw against the first (release-01) is shown in the following
table. Equivalent mutants are left out of the counts.

============================ =============== =============== ==============
Check                        seed 1          seed 2          Limit
============================ =============== =============== ==============
tile, DRC windows            42 of 208, 0    42 others, 0    no marker
tile, mutants                26 of 30        20 of 30        85%
tile, control mutants        17 of 20        18 of 20        70%
cluster, DRC windows         403 of 2,015, 0 403 others, 0   no marker
cluster, mutants             26 of 30        27 of 30        85%
cluster, control mutants     15 of 20        18 of 20        70%
============================ =============== =============== ==============

DRC found no marker in the second set of windows at either level. The
cluster's second draw passes both mutation bars. The tile's fails the
first::

   FAIL  mutants      1 of 2 items passed, 791 s
         fail all: 66.667 % (at least 85), 20 of 30 caught (2 others proved equivalent)

The tile's configuration runs three bench runs (workload, special_values
and the second neighbours run), so its draw lands more often on logic that
only the cluster's other runs reach or that no run reaches. Its survivors
were an exactly zero result in FMA pipe 1's rounding, the special-value
test of one stencil adder's input, an infinite operand and a high bit of a
negative sum in FMA pipe 0, the reset value and saturation of a sweep's
cycle counter, one stencil operand's select, the halo fetch's advance, and
four mutants in halo port credit, reservation and send logic, two of them
on the far port, which is always a boundary in the cluster. The cluster's
survivors were a halo write grant in tile 0, the sequencer's settle count,
tile 5's D merge (as in the first draw's tile 3), the east halo link's
last row, and the scalar unit's breakdown on an infinite beta.

3 Findings
==========

The bench's catch rate depends on the draw: the tile's score under seed 2
is 20 points below the sign-off draw's and 18 below the bar. This is listed
as a known weakness in the README and the testbench description, and the
survivors get new bench cases, as for the first draw's. The signed-off
verdicts of release 1.0 use the first draw, as the sign-off command does.

4 A third draw of DRC windows
=============================

The drc check of both levels ran once more with seed 3 on the same build,
the tile at four threads and the cluster at six. Both passed::

   PASS  drc          3 of 3 items passed, 333 s
         note: the deck ran on 42 of the die's 208 windows; --seed draws others
   PASS  drc          3 of 3 items passed, 1692 s
         note: the deck ran on 403 of the die's 2015 windows; --seed draws others

Each draw picks its windows afresh, so the three draws may share some
windows, and how many of the die's windows they covered together was not
counted.

5 Not checked
=============

No other check ran with seed 2, the mutants were not drawn with seed 3, and
no seed beyond 3 was tried.
