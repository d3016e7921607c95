..
   ---------------------------------------------------------------------------
   tile-12.rst
   Whole sign-off run of the tile with the new bench runs
   ---------------------------------------------------------------------------

=====================================================
tile-12: whole sign-off run with the new bench runs
=====================================================

1 Run
=====

The tile was rebuilt by make from synthesis to its views at commit cfd7a49,
on a machine whose build folder started empty. The routed DEF came out with
the checksum of tile-09 to tile-11 (sha256 0900365f...), so the layout is the
one those runs judged. What changed since tile-11 is the bench: a solve with
an infinite and a zero operand in the special-values run, and the neighbours
run a second time with seed 2 in the tile's configuration.

The run was the first step of ``make THREADS=8 SIGNOFF_FLAGS=--record
signoff``, the whole sign-off command on 8 cores with no --only.

2 Result
========

The run ended in 43 minutes with a passing verdict::

   PASS  gatesim      6 of 6 items passed, 980 s
   PASS  equiv        6 of 6 items passed, 251 s
   PASS  slack        36 of 36 items passed, 208 s
   PASS  electrical   19 of 19 items passed, 208 s
   PASS  drc          3 of 3 items passed, 1007 s
           note: the deck ran on 36 of the die's 180 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 191 s
   PASS  ir           2 of 2 items passed, 1031 s
   PASS  mutants      2 of 2 items passed, 1132 s
   PASS  rtl          7 of 7 items passed, 2578 s
           note: not a full proof: 120 of 20920 compare points rest on 20000
           random cycles
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cgt_tile: 27 passed; not applicable: frozen, antenna, rebuilt,
     levels, goals, faults, record

The figures of the run are shown in the following table.

=================================== =================
Figure                              tile-12
=================================== =================
setup slack, func SS                +57.3 ps
hold slack, func FF                 +7.6 ps
clock skew at the tile's registers  14.3 ps
clock insertion at SS               218.2 ps (mean)
power at the workload               50.1 mW
static drop                         0.476% (3.3 mV)
synthesised cells (sign-off count)  27,577
placed cells                        32,533
utilisation                         56.0%
lines and branches covered          99.6%, 98.8%
mutants caught                      26 of 30, 15 of 20
=================================== =================

3 Open and unchecked
====================

The command's notes say what it left out. DRC ran on 36 of the die's 180
windows, as the command draws them. The LVS check traced metal and vias to
the cells' pins and extracted no device, since the kit has no LVS deck. The
SRAMs' timing views are typical only, so paths through them are estimates,
and so are their power and drop. 120 compare points of the RTL check,
product bits of one FMA pipe, rest on random cycles and are no proof. The
shift mode was not searched for crossings. Power comes from a run without
cell delays, so glitch power is left out.

Two of the mutants that the draw now catches, 90 and 100, die only in the
neighbours run with seed 2, through a credit stall and a send gap that seed
1 does not produce; no directed case reaches them. The survivors, 8, 13, 24
and 27 of the first draw and 92, 93, 97, 98 and 106 of the control draw, are
listed with their reasons in the testbench's notes.
