..
   ---------------------------------------------------------------------------
   release-02.rst
   The release run of release 1.1
   ---------------------------------------------------------------------------

==========================================
release-02: the release run of release 1.1
==========================================

1 Run
=====

The release commit 7351516 (tag release-1.1) was cloned afresh onto an
empty build folder, and the following two commands ran there, one after the
other, at eleven threads, while CI ran beside them from another fresh clone
of the same commit at its default of four::

   make THREADS=11 SIGNOFF_FLAGS=--release signoff
   make THREADS=11 handoff

The first built both levels from the sources to GDS, ran the whole sign-off
command on the tile and then on the cluster under the release bars, and ran
the own checks; it ended with exit status 0 after 68 minutes. Under the
release bars an open item fails, and the record check compares each run's
figures with runs/signoff.csv. The two runs ended::

   PASS  goals        3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS cgt_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS cgt_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in a clone that has no locked copy beside
it; the working checkout's runs (tile-16 and cluster-14) passed it. The
tile's run took 39 minutes, most of it the RTL check (2,321 s); the
cluster's took 25, most of it DRC (1,511 s) and the mutation draws
(1,280 s). The own checks then printed::

   reset-sim passed: no control output unknown, with data inputs defined and unknown
   scan flops: 68989 on chains, 0 on none
   PASS: SLVT share 0.00% of cgt_cluster is within 35%
   PASS: the drops of cgt_tile and cgt_cluster add to at most 3% on every rail
   FLAT CHECK PASS

The second assembled build/handoff in 47 seconds, with exit status 0, from
those runs, without running them again. Its manifest gives the release
commit, a clean tree and SIGNOFF PASS for both levels.

CI (.ci/run with an empty HOME, from the fresh clone) passed in 1,365 s.

2 Against the README
====================

The final DEF and netlist of both levels are the same, byte for byte, as
those of the working checkout's build behind tile-16 and cluster-14, and
every figure of the README's table came out the same: insertion without
derates 581.4 ps at u_tile_4 (midway 569.4, late 610.5), skew 72.3 ps,
flat setup +34.4 ps and flat hold +2.8 ps, the least tile port margin
1.9 ps at u_tile_6, 38,169 and 28,680 placed cells, 51.692 mW and
422.562 mW, tile setup +61.3 ps and hold +8.4 ps, top setup +72.6 ps and
hold +6.7 ps, drop 0.484% and 0.470% on VDD.

3 Found in the hand-off
=======================

The hand-off's clock/clock.txt of this release labels the midway arrival
with the insertion limit of 600 ps, while the specification (section 8.3)
judges insertion on the latest arrival without derates, which the flat
check reports (build/flat/func_SS_no_derate). Both figures meet the limit
(569.4 and 581.4 ps). The script that writes the file
(scripts/handoff_clock.py) gives the latest arrival without derates with
the limit after the release; the release's own hand-off keeps the old
label.
