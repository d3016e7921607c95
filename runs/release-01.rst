..
   ---------------------------------------------------------------------------
   release-01.rst
   The release run of release 1.0
   ---------------------------------------------------------------------------

==========================================
release-01: the release run of release 1.0
==========================================

1 Run
=====

The release commit 334e69a (tag release-1.0) was cloned afresh onto an
empty build folder, and the following two commands ran there, one after the
other, at fourteen threads::

   make THREADS=14 SIGNOFF_FLAGS=--release signoff
   make THREADS=14 handoff

The first built both levels from the sources to GDS, ran the whole sign-off
command on the tile and then on the cluster under the release bars, and ran
the own checks; it ended with exit status 0 after 53 minutes and 51
seconds. Under the release bars an open item fails, and the record check
compares each run's figures with runs/signoff.csv. The two runs ended::

   PASS  record       18 of 18 items passed
   SIGNOFF PASS cgt_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS cgt_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The tile's run took 30 minutes, most of it the RTL check (1,808 s); the
cluster's took 20, most of it DRC (1,209 s) and the mutation draws (982 s).
The own checks then printed::

   reset-sim passed: no control output unknown, with data inputs defined and unknown
   scan flops: 68989 on chains, 0 on none
   PASS: SLVT share 0.00% of cgt_cluster is within 35%
   PASS: the drops of cgt_tile and cgt_cluster add to at most 3% on every rail
   FLAT CHECK PASS

The second command ran no sign-off again, since the runs' input stamps
matched, and took 41 s. Its manifest begins::

   commit    334e69a4062343acf01655da3b7eb47183d1853b
   tree      clean
   sign-off  cgt_tile SIGNOFF PASS, cgt_cluster SIGNOFF PASS
   GDS, LEF, Liberty and SDC files are those that sign-off judged: checked by sha256 against each run's inputs
   sign-off inputs unchanged since the runs: yes
   flat timing read the netlists and SPEF handed off: checked in 5 runs, 10 level reads
   gds/cgt_cluster.gds: 8 instances of cgt_tile, the same outline, shapes and cells as the tile's own GDS, and 106467 filler and decap cells at the top

2 Figures against the README
============================

The release run's figures are shown in the following table beside those
that the README gives from tile-14, cluster-12 and flat-05. The release
run's are read from the two runs' report.json, the flat check's summary and
the drop sum.

====================================== ================= =================
Figure                                 README            release-01
====================================== ================= =================
tile setup at SS, hold at FF           +57.8, +7.8 ps    +57.8, +7.8 ps
top setup at SS, hold at FF            +107.1, +9.4 ps   +107.1, +9.4 ps
flat setup at SS, hold at FF           +21.5, +7.8 ps    +21.5, +7.8 ps
clock insertion, late arrival, skew    584.7, 624.2,     584.7, 624.2,
                                       44.2 ps           44.2 ps
least tile port margin                 7.3 ps            7.3 ps (u_tile_0
                                                         input hold, FF)
sweep, reduction, iteration            1,792, 204,       1,792, 204,
                                       2,021 cycles      2,021 cycles
cells, tile synthesised and placed     35,444, 40,846    35,444, 40,846
cells, top synthesised and placed      22,776, 32,187    22,776, 32,187
outline aspect of the cluster          2.10              2.10
static drop VDD, tile + top            0.484% + 0.471%   0.484% + 0.471%
static drop VSS, tile + top            0.447% + 0.445%   0.447% + 0.445%
power, tile and cluster                51.7, 422.8 mW    51.7, 422.8 mW
coverage, lines and branches, top      98.9%, 98.5%      98.9%, 98.5%
mutants, tile (of 30, of 20)           26, 17            26, 17
mutants, cluster (of 30, of 20)        26, 15            26, 15
SLVT share                             0%                0%
====================================== ================= =================

No figure differs. Every stage's database, the final DEF and netlist of
both levels, the tile's Liberty views, the hand-off netlists and the SPEF
(but for its date line) are the same, byte for byte, as those of the build
of tile-14 and cluster-12; the GDS files have the same size and differ in
1,440 bytes (tile) and 1,752 bytes (cluster), where the stream writes its
dates. So the hand-off folder differs from that of handoff-01 in the GDS
and SPEF files' checksums only.

3 The hand-off folder
=====================

build/handoff holds 41 files, listed in the manifest and in the integration
notes, section 9.

========== ===== ======
Folder     Files Size
========== ===== ======
abstract   8     13 MB
budgets    2     44 kB
clock      3     11 MB
gds        2     185 MB
netlist    2     8.9 MB
reports    4     40 kB
sdc        4     36 kB
spef       6     373 MB
timing     10    2.2 MB
========== ===== ======

4 Excerpts of the hand-off reports
==================================

Short excerpts of the reports in build/handoff follow; the files hold the
rest. Times are in ps.

budgets/budgets.txt, the budgets in func, and the worst margin of the spine
inputs at SS in each placement::

   interface  mode    in_max  in_min  out_max  out_min
   spine      func       450       0      450        0
   halo       func       615       0      615      -30
   scan       func       800       0      800        0

   group          bound  budget  u_tile_0  u_tile_1  u_tile_2  u_tile_3  u_tile_4  u_tile_5  u_tile_6  u_tile_7   worst  worst port
   spine_inputs   max       450      22.7     192.8     187.7      64.8      25.4     182.7     194.8      68.4    22.7  plane_addr[0]
   spine_inputs   min         0      42.8      46.3      43.3      58.6      55.9      46.1      47.1      71.3    42.8  plane_wdata[48]

timing/func_SS_setup.txt and func_FF_hold.txt, the worst path of the core
clock group::

   clk u_tile_1/g_pipe_2.u_fma_2.subtract_2 -> u_tile_1/g_pipe_2.u_fma_2.sum_3[77]   setup +21.5
   clk u_tile_0/u_fma_0.leading_zeros_4[0] -> u_tile_0/u_fma_0.sum_3[78]             hold   +7.8

clock/clock.txt, func at SS, and the latency that the chip gives its link
registers::

   group       flops    mean  mid_min  mid_max   skew  late_max
   u_tile_0     7673   566.0    559.5    584.7   25.2     624.2
   top          7573   551.3    540.5    574.4   33.9     614.0
   insertion, midway    584.7 ps at u_tile_0/u_halo.u_ram.u_regfile/rclk (limit 600)
   skew                  44.2 ps from u_spine_plane_0.stage_out[59]$_DFF_P_/CLK to u_tile_0/u_halo.u_ram.u_regfile/rclk (limit 100)

   run        flops  every_flop  top_flops  top_mean  offset
   func_SS    68957       557.5       7573     551.3     6.2
   func_FF    68957       368.9       7573     361.2     7.7

reports/latency.txt, the first tile of each latency (setup at SS / hold at
FF of each stage)::

   latency  tile      starts  ends reached stages         stage 1         stage 2         stage 3  other
   psum     u_tile_0      64    64      64      3   939.299/23.79  878.397/36.276  654.918/89.214  3
   scalar   u_tile_0      64    64      64      3  676.952/72.438  695.038/61.853  917.729/23.169  3,4,5,6

reports/ir_drop.txt::

   rail           cgt_tile    cgt_cluster        sum    limit
   VDD              0.484%         0.471%     0.954%       3%  ok
   VSS              0.447%         0.445%     0.892%       3%  ok

reports/pins.txt, three of its 27 groups::

   core clock                 in  north M7    x 0.080   x 0.080   1    clock         ..                    ..
   NoC load lane 0            in  south M7    x 57.936  x 77.392  64   clk           530                   0
   register port inputs       in  north M7    x 284.112 x 363.984 50   reg_clk       4,000                 0

The layout pictures of both levels are those in doc/img, drawn at commit
474d138 from the placed and final DEF files of the build of tile-14 and
cluster-12, which are the same as this run's.


5 Not checked
=============

The lock check had no locked copy beside the fresh clone and was not
applicable there, as in tile-14; in the working checkout `signoff lock`
passes on the same limits files. CI was not run as part of this run.
Everything listed as open in the README and the release notes stays open:
this run repeats the sign-off of tile-14 and cluster-12, and judges nothing
that they did not.
