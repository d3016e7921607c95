..
   ---------------------------------------------------------------------------
   cluster-13.rst
   Sign-off of the cluster of release 1.1, 648 x 295 um
   ---------------------------------------------------------------------------

==================================================
cluster-13: the cluster of release 1.1, signed off
==================================================

1 Run
=====

The top was built from the sources at commit d32dfc9, with the tile of
tile-15, and judged by the whole sign-off command with --record at fourteen
threads, after tile-15 had passed. It ended::

   PASS  levels       1 of 1 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS cgt_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Three earlier builds of this release failed the electrical check, and
their runs were stopped; every other check that had ended in them passed
(14, 14 and 25 checks):

- B4 (runs/cells-04): 322 pins over the slew limit at SS, most of them far
  halo pins at up to 1.18 ns with 24 pins on one buffer, and five scan
  outputs of the tiles that reached their ports with no buffer between.
- B7: 15 pins on NoC input wires over the slew limit at SS, up to 322 ps at
  the first cell and 289 ps at the noc_in_data[11] port against 250, and
  the same five scan outputs unbuffered.
- B8: five far halo pins of u_tile_0 at up to 259 ps against 236.

2 Results
=========

The run's figures against the top's targets are shown in the following
table, beside those of cluster-12 (release 1.0).

============================== ============= ============= ==============
Figure                         cluster-12    cluster-13    Target
============================== ============= ============= ==============
outline                        648 x 308 um  648 x 295 um  ..
die area                       199,584 um2   191,160 um2   192,000 (goal)
width over height              2.10          2.20          1.8 to 2.2
sweep                          1,792 cycles  1,792 cycles  2,048
reduction round trip           204 cycles    204 cycles    2,048
iteration                      2,021 cycles  2,021 cycles  2,048
synthesised cells              22,776        22,778        51,000
placed cells                   32,187        28,826        29,000 (goal)
cell area                      5,265.7 um2   5,064.1 um2   ..
setup slack at SS              +107.1 ps     +50.8 ps      0
hold slack at FF               +9.4 ps       +3.8 ps       0
static drop (VDD)              0.471%        0.470%        2%
power, cluster with its tiles  422.845 mW    422.747 mW    422.845 (goal)
of it the top's cells          8.97 mW       9.07 mW       ..
routed wire                    547,673 um    530,857 um    ..
coverage, lines and branches   98.9%, 98.5%  99.1%, 98.7%  90%
mutants caught                 26/30, 15/20  26/30, 16/20  85%, 70%
DRC windows                    403 of 2,015  390 of 1,950  ..
============================== ============= ============= ==============

The worst setup paths of clk at SS::

   u_scalar_unit.u_fma.subtract_2 -> sum_3[30]                      +50.8 ps

and of the register port's bounded crossing::

   u_reg_port.request_word[2] -> read_hold[5] (max delay 1,176)    +430.4 ps

The worst hold paths at FF::

   red_rx_data[12] -> u_spine_reduction.stage_out[12]               +3.8 ps
   red_rx_data[14] -> u_spine_reduction.stage_out[14]               +5.3 ps
   u_collector.u_add.a_0[4] -> g_bank[1].g_slot[4].slot_value[7]    +5.8 ps

The top's setup slack fell from +107.1 to +50.8 ps. Its setup repair no
longer rebuilds logic or clones gates, and the adder of the scalar unit's
FMA now limits it, where its multiplier did in cluster-12. The hold at FF
is least on the reduction link's inputs.

3 Not checked
=============

DRC ran on 390 of the 1,950 windows that the sign-off command draws. LVS
traced metal and vias to the cells' pins. The mutation draw leaves the
survivors listed with their reasons in the testbench description. The
power inside the tiles rests on the tile's typical-only SRAM views and the
allowance that the configuration states.
