..
   ---------------------------------------------------------------------------
   tile-02.rst
   Equivalence of the stitched tile netlist
   ---------------------------------------------------------------------------

============================================
tile-02: equivalence of the stitched netlist
============================================

1 Run
=====

The landing checks prove the netlist after global placement and the scan
stitch equal to the RTL, with scan_en held at 0 and the scan outputs removed
from both designs. The first run on the tile RTL stopped at its wall-clock
budget::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
   used up its share at 627 s; no-proof no relation between the registers was
   found; name the reset, which may be rst_n=0

2 Cause and fix
===============

Registers are compared free, not paired by name, because synthesis and
placement size and buffer the logic. From an arbitrary start state the check
found no relation between the two designs' registers. The job now holds rst_n
low for four clock cycles first, which covers the tile's port flops and its
internal reset one flop later. The check then proved the netlist in seconds::

   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants:
   scan_en=0; the run starts from a reset, 4 ticks of clk: rst_n=0

3 Figures
=========

The figures before and after the fix are shown in the following table.

========================= ================ ==========
Figure                    Before           After
========================= ================ ==========
verdict                   inconclusive     equivalent
wall-clock time (s)       627              10
cells compared            29,804           29,804
========================= ================ ==========

4 Not checked
=============

The proof holds from reset only. The shift mode and the scan chains are not
compared, and the chains are held to their order by the floorplan check
instead.
