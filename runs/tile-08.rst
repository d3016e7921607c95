..
   ---------------------------------------------------------------------------
   tile-08.rst
   SRAM clock leaves, slew repair and the tile's final GDS
   ---------------------------------------------------------------------------

=================================================
tile-08: SRAM clock leaves and the tile's final GDS
=================================================

1 Run
=====

The 142 x 119 um tile of tile-07 was taken through its clock tree, routing
and the new final stage, which checks antennas, placement and supplies,
writes the final database, DEF and netlist, times the tile on extracted
wires and streams the GDS. Clock arrivals below are late arrivals at SS with
the constraints' 5% derate, counted from the clk port.

2 Faults and fixes
==================

The register skew of the routed tile was 46 ps, although the tree builder
reported 10 ps. The SRAM clock pins had been hung on the nearest register
leaf, and their load delayed that leaf's flops::

   {u_send.row_point[1][22]$_DFFE_PP_/CLK} 227.097900
   {u_sweep.plane_address[4]$_DFF_P_/CLK}  273.549377

Each SRAM clock pin now gets a twin of the nearest leaf buffer, driven from
the same net, so the SRAM is clocked with the flops around it and their leaf
keeps its load.

The extracted final stage then showed two slews over the 250 ps limit::

   halo_spine_tx_data[18]                250.00  253.32   -3.32 (VIOLATED)
   hold4525/Y                            250.00  253.27   -3.27 (VIOLATED)

Slew and capacitance are now repaired on global routes with a 10% margin,
inside the incremental global route, which cleared both.

3 Figures
=========

The figures before and after the two fixes are shown in the following
table.

================================== ============== ==============
Figure                             tile-07        tile-08
================================== ============== ==============
register arrival at CTS, ps        not read       228.2 to 241.5
register arrival routed, ps        227.1 to 273.5 226.0 to 247.0
register arrival, extracted, ps    not read       208.6 to 227.8
hold buffers, clock tree step      1,518          1,394
cells routed                       32,649         32,494
setup slack at SS, extracted, ns   not read       0.038
hold slack at FF, extracted, ns    not read       0.007
slew violations, extracted         2              0
router violations                  0              0
antenna violations                 not read       0
================================== ============== ==============

The GDS holds 182 cells under cgt_tile. The seven SRAM cells are empty,
because the kit has no layout for them.

4 Sign-off items
================

Sign-off's slack and electrical checks were run on the final tile, twice.
The first run passed slack and failed one electrical item::

   fail port_buffers: 17 ports meet logic with no buffer or pad between:
   ctrl_boundary[0], ctrl_boundary[1], ctrl_boundary[2], ctrl_boundary[3],
   ctrl_link_down[0] and 12 more

These inputs (the valids, credits and control bits) pass an AND gate with
the reset ahead of their port register. Each input that meets logic now
gets a buffer of its own after global placement. The second run, on that
tile, is shown in the following table.

====================== ======== ===============================================
Item                   Result   Figures
====================== ======== ===============================================
slack                  pass     36 of 36, setup +45.2 ps, hold +4.3 ps
electrical             fail     16 of 19
slew, func and shift   fail     halo_spine_tx_data[18] 250.8 ps, hold6196/Y
                                250.7 ps, against 250 ps
port_buffers           fail     scan_out[0], whose flop also drives the next
                                flop of its chain
====================== ======== ===============================================

The tile with its port buffers routed 32,498 cells, with +32 ps of setup at
SS and +7 ps of hold at FF on the layout tool's extraction, and its registers
at 208.4 to 227.3 ps.

5 Not checked
=============

The kit's technology LEF has no antenna rules, so the antenna check has
nothing to find. DRC and LVS of the GDS were not run. The extracted slacks
come from the layout tool's own extraction, not from sign-off's.
