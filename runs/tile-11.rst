..
   ---------------------------------------------------------------------------
   tile-11.rst
   Whole sign-off run of the tile rebuilt from a clean stamp
   ---------------------------------------------------------------------------

=====================================================
tile-11: whole sign-off run of the rebuilt tile
=====================================================

1 Run
=====

The tile was rebuilt by make from synthesis to its views at commit a58119b,
because the RTL had changed since the routed database of tile-09 (the
internal assertions were taken out). Synthesis gave 27,584 cells against
27,577, and every stage after it ran again. The routed DEF came out with the
checksum of the earlier build (sha256 0900365f...), so the layout is the one
that tile-09 and tile-10 judged. The later change to the views' reports
(the mean register arrival of each corner, commit 720fd8b) rebuilt the final
stage with the same DEF and netlist checksums.

The whole sign-off command then ran on it, with no --only.

2 Result
========

The run ended in 39 minutes with an open verdict::

   PASS  gatesim      2 of 2 items passed, 538 s
   PASS  equiv        6 of 6 items passed, 227 s
   PASS  slack        36 of 36 items passed, 236 s
   PASS  electrical   19 of 19 items passed, 230 s
   PASS  drc          3 of 3 items passed, 592 s
           note: the deck ran on 36 of the die's 180 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 204 s
   PASS  ir           2 of 2 items passed, 855 s
   OPEN  mutants      0 of 2 items passed, 700 s
   PASS  rtl          7 of 7 items passed, 2310 s
           note: not a full proof: 120 of 20920 compare points rest on 20000 random cycles
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN cgt_tile (not signed off): 27 passed; open: mutants; not applicable:
     frozen, antenna, rebuilt, levels, goals, faults

The figures of the run are shown in the following table.

=================================== =================
Figure                              tile-11
=================================== =================
setup slack, func SS                +57.3 ps
hold slack, func FF                 +7.6 ps
clock skew at the tile's registers  14.3 ps
power at the workload               50.1 mW
static drop                         0.476% (3.3 mV)
synthesised cells (sign-off count)  27,577
placed cells                        32,533
lines and branches covered          98.3%, 96.8%
mutants caught                      22 of 30, 13 of 20
=================================== =================

3 Open and unchecked
====================

The mutation draw stays open at 22 of 30 and 13 of 20 against 85% and
70%, as in tile-10, and is the only open item of the tile. DRC ran on 36 of
180 windows, as the command draws them. 120 compare points of the RTL check,
product bits of one FMA pipe, rest on random cycles and are no proof.
