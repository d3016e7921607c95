..
   ---------------------------------------------------------------------------
   tile-01.rst
   First floorplan and placement of the tile
   ---------------------------------------------------------------------------

=====================================
tile-01: floorplan on a stand-in tile
=====================================

1 Run
=====

The tile flow ran from synthesis to legal placement on a stand-in netlist
with the tile's ports, its seven macros, two FMA pipes and an adder, while the
tile RTL was still being written. The stand-in was not committed. It served
to shape the outline, the macro row, the pins and the grid.

2 Faults and fixes
==================

The floorplan check reported the halo SRAM outside the core::

   u_halo_ram lies outside the core
   1 problems

The rows end at 108.81 um, the last whole row under the 109 um die, and the
SRAM had been placed against the die edge. It is now placed against the core's
top edge, with its bottom edge on an M4 track.

Legal placement then failed on the endcaps beside the halo SRAM::

   [WARNING DPL-9532] 156 of them are fixed and lie under a placement blockage,
   first PHY_EDGE_ROW_299_1_Right_2.

A hard blockage 1.5 um wide kept the SRAM's pin edge free, but the tap step
had already put endcaps there. The blockage was removed, and the tap step now
keeps 1.5 um of rows clear beside every macro. Beside the plane SRAMs this
changes nothing, since the pin channels and the strip east of the SRAM row
are blocked and shorter than the 14 um that a row piece needs.

The supply check failed after global placement, because cells do not yet sit
on their rails. Before legal placement the grid is now checked alone.

The abstract LEF showed every pin reaching 0.042 um beyond the die, since a
pin was centred on the die edge. Pins are now moved onto the edge, inside the
die, as sign-off's check of pins inside the die requires.

3 Figures
=========

The figures before and after the fixes are shown in the following table.

=============================== ============ ============
Figure                          Before       After
=============================== ============ ============
floorplan check problems        1            0
legal placement                 failed       passed
cells                           16,436       16,436
worst setup slack at SS (ns)    not reached  0.052
=============================== ============ ============

4 Not checked
=============

Timing on the stand-in says nothing about the tile. The grid's static drop
was not analysed.
