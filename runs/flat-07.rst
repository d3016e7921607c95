..
   ---------------------------------------------------------------------------
   flat-07.rst
   Flat timing and own checks of release 1.1
   ---------------------------------------------------------------------------

=====================================================
flat-07: own checks of tile-16 and cluster-14, passed
=====================================================

1 Run
=====

`make -k reset-sim scan-sim slvt-share ir-sum flat-check` read the sign-off
netlists and parasitics of tile-16 and cluster-14 (the layout of commit
0d1ff48, tile of 951fe61) at fourteen threads. Every check passed::

   reset-sim passed: no control output unknown, with data inputs defined and unknown
   PASS: SLVT share 0.00% of cgt_tile is within 35%
   PASS: SLVT share 0.00% of cgt_cluster is within 35%
   PASS: the drops of cgt_tile and cgt_cluster add to at most 3% on every rail
   FLAT CHECK PASS

The scan shift returned each chain's 128 bits after exactly as many cycles
as the chain has flops, on both chains of the tile alone and on all 21
chains of the cluster (tile chains of 3,837 and 3,829 flops, top chains of
3,799, 3,774 and 88).

Before the sign-off runs, the same check on the flow's own extraction of
each stage's final database (a build folder with no sign-off run in it)
guided the changes of cluster-14:

- at commit 951fe61 (tile tree, no column buffers, spaced trunk): insertion
  without derates 570.0 ps, every tile port positive, flat hold -6.6 ps at
  FF at halo_e_tx_data[4], launched by the east link at 308.9 ps against a
  reference register of u_tile_7 at 379.6 ps (late);
- a first guard of 10 ps on the eco stage's output hold was written with
  the wrong sign and eased the repair (flat hold -7.3 ps). Probing the eco
  stage then showed why it had padded nothing: its reference register, one
  of the top's, shares all but the last levels of its clock path with the
  east link's registers, and pessimism removal gave back 39.2 ps there
  against 20.0 ps in flat timing, so the eco stage read halo_e_tx_data[4]
  at +22.8 ps where flat timing read -7.6 ps. Guards that covered that
  loss (30 ps, or 12 ps counted from a tile's clock pin) took the top to
  29,097 and 29,227 placed cells, over the goal, and were not kept;
- at commit e45e0bf, with the halo links' launch registers behind a BUFx2
  of their own: FLAT CHECK PASS, flat hold +4.5 ps at FF, insertion
  568.1 ps, with the top at 28,680 cells.

2 Results
=========

The own checks' figures are shown in the following table, beside those of
flat-05 (release 1.0) and flat-06.

========================================= ============ ============ ============ ==========
Figure                                    flat-05      flat-06      flat-07      Limit
========================================= ============ ============ ============ ==========
flat setup at SS (func)                   +21.5 ps     +40.5 ps     +34.4 ps     0
flat hold at FF (func and shift)          +7.8 ps      -8.0 ps      +2.8 ps      0
insertion at SS, latest without derates   594.5 ps     634.6 ps     581.4 ps     600 ps
insertion at SS, midway with derates      584.7 ps     624.5 ps     569.4 ps     ..
insertion at SS, late with derates        624.2 ps     666.3 ps     610.5 ps     ..
skew at SS over every flop, midway        44.2 ps      79.0 ps      72.3 ps      100 ps
least tile port margin (all placements)   7.3 ps       -4.7 ps      1.9 ps       0
partial-sum and scalar latencies          3 stages     3 stages     3 stages     3 cycles
drop sum, VDD and VSS                     0.954%,      0.954%,      0.954%,      3%
                                          0.892%       0.891%       0.891%
SLVT share, each level and in all         0%           0%           0%           35%
scan chains shifted                       21           21           21           every one
========================================= ============ ============ ============ ==========

The mean arrivals at SS, midway with derates, by level::

   group       flops  mean_ps  mid_min  mid_max  late_max  no_derate
   u_tile_0     7673    555.4    533.4    569.4     610.4      581.4
   u_tile_1     7673    554.7    532.7    568.7     609.6      580.6
   u_tile_2     7673    553.1    531.1    567.1     608.1      579.1
   u_tile_3     7673    549.6    527.5    563.6     604.3      575.5
   top          7573    515.3    497.2    552.6     592.1      563.9

The north tiles follow their south neighbours within 0.3 ps; the west
columns now arrive 2 to 6 ps after the east ones, where flat-06 read 24 to
30 ps. The mean over all 68,957 flops and macros is 549.0 ps at SS,
433.8 ps at TT and 366.2 ps at FF.

The worst hold paths at FF (func)::

   u_halo_link_e.link_tx_data[10] -> halo_e_tx_data[10]             +2.8 ps
   u_halo_link_e.link_tx_data[1]  -> halo_e_tx_data[1]              +3.7 ps
   u_halo_link_e.link_tx_data[63] -> halo_e_tx_data[63]             +4.2 ps
   u_halo_link_e.link_tx_row      -> halo_e_tx_row                  +6.1 ps
   u_spine_status_3.stage_out[7]  -> u_spine_psum_7.stage_out[36]  +6.7 ps

The least tile port margins, each at FF on input hold::

   u_tile_6  1.9 ps   u_tile_1  2.2 ps   u_tile_7  2.2 ps   u_tile_2  2.3 ps

3 Weaknesses
============

All targets are met, but with less in hand than release 1.0 had on two of
them. The flat hold at FF is +2.8 ps on the east halo link's outputs
(+7.8 ps in flat-05), and the least tile port margin is 1.9 ps on input
hold at FF (7.3 ps). The eco stage repairs outputs against a reference that
shares most of the east link's clock path, so it reads those outputs about
30 ps better than flat timing does; the margin there comes from the launch
registers' own clock buffer, not from the repair. The tile input margins
are those of the eco stage's class margins, which run gap-02 found 1 ps
under the specification's rule on NoC and control inputs.

4 Not checked
=============

TT was timed in func only. The cells were not counted by class again.
