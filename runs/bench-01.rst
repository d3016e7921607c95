..
   ---------------------------------------------------------------------------
   bench-01.rst
   Sign-off after the FMA cancellation cases
   ---------------------------------------------------------------------------

================================================
bench-01: sign-off with the cancellation cases
================================================

1 Run
=====

The special_values run gained two solves after release 1.0 (commits
80d154d to 5576dde): network scalars that make p'' cancel in FMA pipe 0 at
every position of the leading one in every tile, and INIT with both links
connected, whose halo points make the D lanes of the edge tiles cancel in
FMA pipe 2. They were built for three survivors of the leading-zero counter
that no case reached. Only model/, tests/cases/ and tb/ changed.

Commit 5576dde was cloned afresh onto an empty build folder and signed off
as the release run was, at eight threads::

   make THREADS=8 SIGNOFF_FLAGS=--release signoff

It ended with exit status 0 after 69 minutes::

   SIGNOFF PASS cgt_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cgt_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   FLAT CHECK PASS

2 Results
=========

The layouts are those of release-01, and every figure of timing, power,
drop, cells and flat timing is unchanged. The bench, coverage and mutation
figures against release-01 are shown in the following table.

============================== ================ ================ ==========
Figure                         release-01       bench-01         Limit
============================== ================ ================ ==========
special_values, simulated      72 us            108 us           ..
tile mutants                   26 of 30         27 of 30         85%
tile control mutants           17 of 20         17 of 20         70%
cluster mutants                26 of 30         26 of 30         85%
cluster control mutants        15 of 20         16 of 20         70%
cluster lines, branches        98.9%, 98.5%     99.1%, 98.7%     90%
tile lines, branches           99.6%, 99.1%    99.6%, 99.1%     90%
gate-level runs                pass             pass             ..
============================== ================ ================ ==========

The tile's value[21] mutant in FMA pipe 2 and the cluster's count mutant in
FMA pipe 0 of tile 0 are now caught by special_values. The cluster's count
mutant in FMA pipe 2 of tile 2 survives: a D lane of an inner tile can end
small only if the tiles between it and a cluster edge cancel with it, and
no case builds that (testbench description, survivors).

3 Not checked
=============

The second draw (review-01) was not run again on these cases.
