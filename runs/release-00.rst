..
   ---------------------------------------------------------------------------
   release-00.rst
   The release bars on the signed-off build
   ---------------------------------------------------------------------------

=====================================================
release-00: the sign-off command's release bars
=====================================================

1 Run
=====

`signoff run --release` judged both levels again on the build of tile-14
and cluster-12 (the clone at commit 67ab60b), each into a folder of its own
under build/release, the tile with eight threads and the cluster with six.
Under the release bars an open item fails, and the record check compares
the run's figures with runs/signoff.csv. Both ended::

   PASS  record       18 of 18 items passed
   SIGNOFF PASS cgt_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS cgt_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The tile's run took 32 minutes and the cluster's 45, side by side.

2 Not checked
=============

This is not the release run. The build is that of the signed-off runs, not
a fresh clone of a release commit, and `make handoff` was not run after it.
The lock check had no locked copy beside the clone, as in tile-14.
