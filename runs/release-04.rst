..
   ---------------------------------------------------------------------------
   release-04.rst
   The release run of release 1.3
   ---------------------------------------------------------------------------

==========================================
release-04: the release run of release 1.3
==========================================

1 Run
=====

The release commit dc36296 was cloned afresh onto an empty build folder,
and the following two commands ran there, one after the other, at eleven
threads, while CI ran beside them from another fresh clone of the same
commit at eight threads, at a lower priority::

   make THREADS=11 SIGNOFF_FLAGS=--release signoff
   make THREADS=11 handoff

The first built both levels from the sources to GDS, ran the whole sign-off
command on the tile and then on the cluster under the release bars, and ran
the own checks; it ended with exit status 0 after 64 minutes. The two
runs ended::

   PASS  goals        3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS cgt_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS cgt_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in a clone that has no locked copy beside
it; the working checkout's run (cluster-16) passed it. The own checks
printed::

   reset-sim passed: no control output unknown, with data inputs defined and unknown
   PASS: SLVT share 0.00% of cgt_tile is within 35%
   PASS: SLVT share 0.00% of cgt_cluster is within 35%
   PASS: the drops of cgt_tile and cgt_cluster add to at most 3% on every rail
   FLAT CHECK PASS

``make handoff`` then assembled build/handoff in under a minute.

2 Results
=========

The final DEF and netlist of each level are the same, byte for byte, as
those that tile-17 and cluster-16 judged, and every figure of the README's
table came out the same:

===================================== ============== ==============
Figure                                tile-17 etc.   release-04
===================================== ============== ==============
tile power at the workload            51.694 mW      51.694 mW
cluster power with its tiles          422.581 mW     422.581 mW
tile setup / hold                     +61.3 / +8.4   +61.3 / +8.4
top setup / hold                      +72.6 / +6.5   +72.6 / +6.5
top placed cells                      28,856         28,856
flat setup / hold                     +34.5 / +6.5   +34.5 / +6.5
least tile port margin, hold at FF    7.8 ps         7.8 ps
insertion without derates, skew       581.4, 72.0    581.4, 72.0
tile mutants, seed 1                  28/30, 20/20   28/30, 20/20
cluster mutants, seed 1               27/30, 17/20   27/30, 17/20
===================================== ============== ==============

CI passed from the fresh clone of the release commit with an empty HOME in
1,159 s, beside the release run.

3 Not checked
=============

The GDS files were not compared byte for byte, since they hold the time
they were written.
