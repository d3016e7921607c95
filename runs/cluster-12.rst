..
   ---------------------------------------------------------------------------
   cluster-12.rst
   Sign-off of the cluster at FMA_PIPES = 3, 648 x 308 um
   ---------------------------------------------------------------------------

===================================================
cluster-12: the cluster at three pipes, signed off
===================================================

1 Run
=====

In the clone of tile-14 the top was rebuilt at commit 67ab60b, with the
hold of paths into tile inputs left to the eco stage and the tree step's
setup repair behind that deferral, and the tile unchanged. The whole
sign-off command then judged it with --record, twelve threads, after
tile-14 had passed. It ended::

   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS cgt_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

As for tile-14, the lock check had no locked copy beside the clone; in the
working checkout `signoff lock` reports LOCK PASS on the same limits files.
The top's first run of this clone, on the layout before that change, had
failed only its levels check: it ran beside the tile's run, and found no
passing run of the tile although the tile's had passed three minutes
before. Flat timing of that layout found three plane_addr inputs of the
outer columns 8 to 19 ps past their setup budget, where the tree step's
repair had turned a buffer into a delay cell on estimates; this layout has
22.7 ps to spare there (flat-05).

2 Results
=========

The run's figures against the top's targets are shown in the following
table, beside those of cluster-09 at two pipes.

============================== ============= ============= ==============
Figure                         cluster-09    cluster-12    Target
============================== ============= ============= ==============
outline                        612 x 296 um  648 x 308 um  ..
width over height              2.07          2.10          1.8 to 2.2
sweep                          2,048 cycles  1,792 cycles  2,048
reduction round trip           204 cycles    204 cycles    2,048
iteration                      2,279 cycles  2,021 cycles  2,048
synthesised cells              22,800        22,776        51,000
placed cells                   32,317        32,187        34,000
setup slack at SS              +62.9 ps      +107.1 ps     0
hold slack at FF               +10.6 ps      +9.4 ps       0
static drop (VDD)              0.510%        0.471%        2%
power, cluster with its tiles  409.6 mW      422.8 mW      ..
coverage, lines and branches   98.9%, 98.4%  98.9%, 98.5%  90%
mutants caught                 28/30, 17/20  26/30, 15/20  85%, 70%
DRC windows                    372 of 1,860  403 of 2,015  ..
============================== ============= ============= ==============

The worst setup paths of clk at SS, and of the register port's bounded
crossing::

   u_scalar_unit.u_fma.b_0[23] -> product_low_1[33]               +107.1 ps
   u_scalar_unit.u_fma.b_0[23] -> product_low_1[27]               +109.6 ps
   u_scalar_unit.u_fma.sum_3[0] -> leading_zeros_4[0]             +113.0 ps
   u_reg_port.request_word[2] -> read_hold[6] (max delay 1,176)   +420.2 ps

The worst hold paths at FF::

   u_spine_scalar_0.stage_out[19] -> u_spine_psum_0.stage_out[32]   +9.4 ps
   u_halo_link_e.link_tx_data[57] -> tile_rx_data[34]              +10.2 ps
   u_scalar_unit.u_fma.exponent_base_3[5] -> exponent_5[5]         +11.0 ps

The top is limited at SS by the scalar unit's FMA multiplier, as the tile is
by its stencil adder and FMA multipliers; the spine's stages keep more than
400 ps.

3 Not checked
=============

DRC ran on 403 of the 2,015 windows that the sign-off command draws. LVS
traced metal and vias to the cells' pins. The mutation draw leaves nine
survivors, listed with their reasons in the testbench description; the clock gating check
that catches the clock-gate mutant among them runs outside the sign-off
bench. The power inside the tiles rests on the tile's typical-only SRAM
views and the macro power the configuration states.
