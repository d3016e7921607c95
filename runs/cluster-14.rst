..
   ---------------------------------------------------------------------------
   cluster-14.rst
   Sign-off of the cluster of release 1.1, with the shorter clock tree
   ---------------------------------------------------------------------------

==========================================================
cluster-14: the cluster with the shorter tree, signed off
==========================================================

1 Run
=====

The top was built from the sources at commit 0d1ff48 on the views of
tile-16, and judged by the whole sign-off command with --record at
fourteen threads, after tile-16 had passed. It ended::

   PASS  levels       1 of 1 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS cgt_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The changes from cluster-13, each judged first on the flow's extraction
and on flat timing of the flow's databases (runs/flat-07), were:

- the branch buffers of the tile tree drive the four tile pins of their
  columns, without a buffer under each column (commit 951fe61);
- the trunk and the tile tree keep twice the spacing on M6 and M7 (951fe61);
- the 134 registers that launch the halo links' outputs hang on a BUFx2
  of their own below their leaf (e45e0bf);
- the eco stage routes again, without the spacing rule, an input wire that
  that rule sent more than 1.5 times the straight way round, and gives a
  port buffer with a load over 60 um away a BUFx4 (0d1ff48).

A whole run on the layout of commit e45e0bf, with --record, ended SIGNOFF
FAIL with 28 checks passed and the electrical check failed: five pins over
the slew limit of 250 ps at SS, four of them on scan_mode's net behind its
BUFx2 port buffer (up to 303 ps at a repair buffer 102 um away) and one at
noc_in_data[155] (257 ps), whose wire the spacing rule had sent 64 um west
along the south edge and back along the spine, 260 um against 132 um
straight. The eco stage's two changes of 0d1ff48 mend both; a partial run
(``--only electrical,slack``) passed before the whole run above.

Trials in separate build folders, on the tile of tile-15 and judged on the
flow's extraction at SS (the latest register of either level, with
derates, from the stage's clock report):

======================================================== ======== ======= =====================
Trial                                                    Latest   Cells   West branch after east
======================================================== ======== ======= =====================
cluster-13 (column buffers, spaced input wires M6 to M7) 637.7 ps 28,826  15.8 ps
C1: no column buffers                                    600.1 ps 28,544  11.3 ps
C2: C1, input wires spaced on M7 alone                   606.7 ps 28,654  12.9 ps
C3: C2, trunk at twice the spacing                       584.3 ps 28,833  4.3 ps
C4: C1, trunk at twice the spacing (taken)               586.2 ps 28,827  5.0 ps
======================================================== ======== ======= =====================

C4 kept the spacing of the input wires on M6, which an earlier build needed
for their slew (cluster-13, section 1). With the tile of tile-16 the tiles'
registers came 21 ps earlier, and the balance step then delayed the tile
branches instead of the top's root, so the latest register stayed at
582.6 ps in the flow.

2 Results
=========

The run's figures against the top's targets are shown in the following
table, beside those of cluster-12 (release 1.0) and cluster-13.

============================== ============= ============= ============= ==============
Figure                         cluster-12    cluster-13    cluster-14    Target
============================== ============= ============= ============= ==============
outline                        648 x 308 um  648 x 295 um  648 x 295 um  ..
die area                       199,584 um2   191,160 um2   191,160 um2   192,000 (goal)
width over height              2.10          2.20          2.20          1.8 to 2.2
sweep                          1,792 cycles  1,792 cycles  1,792 cycles  2,048
reduction round trip           204 cycles    204 cycles    204 cycles    2,048
iteration                      2,021 cycles  2,021 cycles  2,021 cycles  2,048
synthesised cells              22,776        22,778        22,754        51,000
placed cells                   32,187        28,826        28,680        29,000 (goal)
cell area                      5,265.7 um2   5,064.1 um2   5,047.8 um2   ..
setup slack at SS              +107.1 ps     +50.8 ps      +72.6 ps      0
hold slack at FF               +9.4 ps       +3.8 ps       +6.7 ps       0
static drop (VDD)              0.471%        0.470%        0.470%        2%
power, cluster with its tiles  422.845 mW    422.747 mW    422.562 mW    422.845 (goal)
of it the tiles                413.88 mW     413.68 mW     413.53 mW     ..
of it the top's cells          8.97 mW       9.07 mW       9.03 mW       ..
routed wire                    547,673 um    530,857 um    535,039 um    ..
coverage, lines and branches   98.9%, 98.5%  99.1%, 98.7%  99.1%, 98.7%  90%
mutants caught                 26/30, 15/20  26/30, 16/20  26/30, 16/20  85%, 70%
DRC windows                    403 of 2,015  390 of 1,950  390 of 1,950  ..
============================== ============= ============= ============= ==============

The synthesised count differs from cluster-13's because synthesis reads
the tile's new timing views; rtl/ is unchanged. The tiles' 413.53 mW
are their SRAMs (8 x 39.28 mW) and their cells (8 x 12.41 mW).

The worst setup paths of clk at SS::

   noc_out_ready -> u_noc_port.address[1]                           +72.6 ps
   noc_out_ready -> u_noc_port.address[7]                           +72.6 ps

and of the register port's bounded crossing::

   u_reg_port.request_word[2] -> read_hold[8] (max delay 1,176)    +453.6 ps

The worst hold paths at FF::

   u_spine_status_3.stage_out[7] -> u_spine_psum_7.stage_out[36]    +6.7 ps
   u_noc_port...g_entry[0].entry_data[35] -> g_entry[1].entry_data[45]  +7.1 ps

3 Not checked
=============

DRC ran on 390 of the 1,950 windows that the sign-off command draws. LVS
traced metal and vias to the cells' pins. The mutation draw leaves the
survivors listed with their reasons in the testbench description. The
power inside the tiles rests on the tile's typical-only SRAM views and the
allowance that the configuration states. The cells were not counted again
by class at every stage (runs/cells-04 holds the count of cluster-13 and
tile-15).
