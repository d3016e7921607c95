..
   ---------------------------------------------------------------------------
   gap-03.rst
   The eco stage's port readings against flat timing, before and after
   ---------------------------------------------------------------------------

===========================================================
gap-03: the eco stage's port readings against flat timing
===========================================================

1 Run
=====

The top's eco stage pads tile ports and repairs the top's own ports on the
layout tool's extraction, with the tiles as their views. This run compares
its readings with flat timing's on the same pins, finds why they part, and
measures them again after the changes of commits 7d5479b and 56ecb47, on
the layout that they build. Every timed pin of the eight tiles and every functional port of
the top is read at three levels:

a. the eco stage's own reports (func, hold at FF and setup at SS), or, for
   TT and the shift mode, which the stage does not report, the top by its
   views on the eco stage's own extraction
b. the top by its views on sign-off's extraction
c. flat timing of both levels' sign-off netlists and parasitics

Level a by the views on the eco stage's extraction gave the stage's own
figures on every tile pin, so that session stands for the stage at the
other corners and in shift. A loss is a's margin or slack less c's, so a
positive loss is margin that the stage reads and flat timing does not.

The layouts:

- before: release 1.2 as signed off, tile-17 (84089ed) and cluster-15
  (7caba2f), measured with ``make BUILD=... GAP_TILE_SLEW=0 port-gap``;
- after: the top that cluster-16 signs off (the eco stage of commit
  56ecb47 below, with the margins of section 4), the tile unchanged,
  measured with ``make SIGNOFF_OUT=... port-gap`` on sign-off's parasitics
  of that top (``signoff run --only parasitics,slack,electrical,power``)
  and of tile-17.

``make port-gap`` writes the eco stage's parasitics from its database, runs
scripts/tile_port_margins.tcl (tile pins and the top's ports, by the views)
and scripts/flat_port_margins.tcl (tile outputs over the paths through the
pin) in every mode and corner, and compares them with scripts/port_gap.py
and scripts/top_port_gap.py. Flat timing is that of ``make flat-timing``.

2 Causes
========

The tile's clock arrival that the views carry
---------------------------------------------

The eco stage put a tile's flops at its clock pin plus the tile's mean
arrival from its views folder (122.7 ps at FF). That mean is taken with an
ideal edge at the clock pin, since the views' constraints have no driving
cell, while the top drives the pin with 52 to 64 ps of slew. Timing the
tile alone on sign-off's parasitics of tile-17, the mean rose by 7.1 ps
from 0 to 40 ps of slew at FF (122.6 to 129.8 ps), and the view's own clock
tree arcs rise by as much (7.2 and 7.1 ps). The tile's flops thus lay
8.5 ps later in flat timing than the stage put them at FF: flat timing's
mean over u_tile_0 was 371.2 ps, the stage's reference on sign-off's
extraction 362.7 ps. Every tile input's hold margin read that much too good,
and every output's as much too poor. This was the largest loss from b to c,
the same on every pin of a class (before: 7.2 to 9.6 ps on the input
classes, -8.0 to -15.9 ps on the output classes, standard deviations of
0.4 to 2.5 ps).

The change moves each tile's mean by the view's tree arcs at the slew that
its pin sees (flow/cgt_cluster/ports.tcl): 8.2 to 8.7 ps at FF and 14.2 to
15.1 ps at SS on this layout. The b to c loss on the input classes is now
-1.5 to +1.0 ps.

The reference register and its shared clock path
------------------------------------------------

The top's outputs were repaired against a register of the top nearest the
top's mean, shifted to the mean over both levels. That register shares all
but the last levels of its clock path with the launching registers of the
east halo link, so pessimism removal gave back 39.0 ps at FF, against
20.7 ps in flat timing, whose reference is a tile's flop that shares the
trunk alone (to clk_middle_buffer). The stage read halo_e_tx_data[10] at
+16.0 ps of hold where flat timing read +2.8 ps.

The change reads each of the top's ports against a flop at the mean over
both levels, reached through a tile's clock pin with the tile's part of the
path added, so that only the shared trunk earns pessimism removal (19.9 ps
at FF in the stage, 20.7 ps flat). Inputs take that reference in the
repair beside their own; outputs are padded by the stage itself from it,
since the repair over-padded them under it (section 5).

The top's own constraints
-------------------------

Hold on the top's inputs and setup on its outputs count, in the stage as
in sign-off of the top, from a register of the top at the top's mean,
which lies 20 to 25 ps earlier than the mean over both levels. They are
stricter than flat timing's by that much by construction (b to c: -24.5 ps
on every input's hold before, -23.2 after), and are kept, since sign-off
judges the top by them.

Extraction
----------

The layout tool's extraction reads the top's clock trunk faster than
sign-off's (u_tile_0/clk at 242.1 ps late at FF against 255.7 ps), but the
trunk is shared by launch and capture, and a to b stays at 0.5 to 2.2 ps
mean on the tile pins' classes, worst 5.7 ps, before and after. Two probes
left it as it is: the flow's extraction already carries the kit's 17.2 ohm
per V1 cut (a resistor of that value on clk_trunk_0), and extracting with
resistors of up to 2,000 ohms moved the tile's clock pin by 1.6 ps.

The wire inside the tile on scan ports
--------------------------------------

Flat timing counts a port at the first cells on its net inside the tile.
The scan ports' nets run far inside the tile, 24 ps at FF, so b and c part
by -24.3 ps on every scan input, and by +22.5 ps mean on scan outputs.

3 Readings before and after
===========================

Tile pins, all eight placements, in func, hold at FF and setup at SS, in
ps. Each side gives the mean and worst a to c loss, then the least margin
at a and at c::

   class        dir check   before: mean worst  min a  min c   after: mean worst  min a  min c
   noc          in  hold             9.0  13.1   12.1    1.9            0.5   4.3   10.2    8.8
   halo_tile    in  hold             7.6  12.1   18.2   10.1           -0.8   3.5    9.8   10.2
   halo_spine   in  hold            11.0  12.7   51.0   41.1            2.5   4.3   42.5   41.1
   scalar       in  hold            10.5  13.6   14.1    2.2            2.0   5.4   11.1    7.8
   control      in  hold             8.4  11.8   12.2    2.2            0.1   2.9    9.7    9.3
   scan         in  hold           -14.0 -11.5    9.7   24.5          -21.6 -19.3    7.2   29.8
   noc          out hold           -15.5  -6.6    8.6   16.7           -7.0   2.0   17.0   16.6
   halo_tile    out hold           -15.5  -7.0   42.4   52.8           -7.0   1.6   50.5   52.6
   halo_spine   out hold            -7.9  -5.3   74.4   84.9            0.5   3.1   83.1   84.9
   psum         out hold           -10.1  -5.6   13.0   20.9           -1.6   2.9   16.8   17.5
   control      out hold            -9.0  -5.3   10.8   19.7           -0.4   3.2   19.0   19.7
   scan         out hold             6.7  17.1   50.4   39.5           15.4  25.8   58.6   39.6
   noc          in  setup          -16.0  -8.0  110.5  129.5           -1.2   6.8  125.1  129.2
   halo_tile    in  setup          -15.3  -7.2  296.2  308.9           -0.6   7.3  310.9  308.9
   halo_spine   in  setup          -20.1 -12.2  274.7  293.7           -5.5   2.1  289.3  293.9
   scalar       in  setup          -18.0 -13.3  188.5  208.4           -3.3   1.8  202.7  208.1
   control      in  setup          -15.3 -10.3  209.2  227.6           -0.8   3.5  174.8  179.5
   scan         in  setup           19.9  23.4   61.9   39.4           34.3  36.8   75.4   41.6
   noc          out setup           22.7  32.2  307.1  274.9            7.8  17.3  292.4  275.1
   halo_tile    out setup           21.0  37.0  429.2  416.9            6.3  22.1  414.6  416.9
   halo_spine   out setup           10.6  15.9  365.0  354.0           -4.1   1.1  350.8  353.9
   psum         out setup           15.3  24.0  289.6  272.3            0.6   8.7  275.4  272.5
   control      out setup           14.3  17.8  197.4  189.7           -0.6   2.6  182.7  189.9
   scan         out setup          -18.0  -6.0  152.9  159.4          -32.5 -20.4  138.5  158.9

After the changes the least margins agree within 5 ps on every class but
these: the scan classes (the wire inside the tile of section 2; the stage
reads scan inputs' hold 22.6 ps worse and scan outputs' hold 19.0 ps better
than flat timing, which leaves 29.8 and 39.6 ps), scalar input setup
(5.4 ps, the stage the poorer), control output setup (7.2 ps, the stage the
poorer) and NoC output setup (17.3 ps, the stage the better, with 275.1 ps
left flat). Every class that takes pads agrees within 3.3 ps.

TT, hold, tile pins, the mean and worst a to c loss and the least margin at
a and c::

   class        dir   before: mean worst  min a  min c   after: mean worst  min a  min c
   noc          in            12.1  17.1   23.9   12.4            1.2   5.7   20.4   21.4
   halo_tile    in            11.0  16.4   30.3   19.4           -0.0   5.3   19.3   19.5
   halo_spine   in            14.5  16.8   70.4   57.3            3.6   6.0   59.4   57.3
   scalar       in            13.8  18.4   23.2   11.6            2.8   7.7   20.1   19.4
   control      in            11.6  15.5   22.9   10.1            0.8   3.6   18.7   18.6
   noc          out          -18.2  -8.9   12.6   24.0           -7.0   2.3   23.2   23.7
   psum         out          -12.6  -7.3   13.4   27.0           -1.5   3.6   20.4   22.6

The shift mode at FF reads every tile pin's hold as func does, before and
after (the same tables to 0.1 ps, the scan classes aside, by up to 2.6 ps).

The top's own ports, func, hold at FF and setup at SS, the least slack at a
and c and the worst loss::

   class        dir check   before: min a  min c  worst   after: min a  min c  worst
   noc          out hold             29.3   16.5   25.8            15.3   16.6    5.0
   halo         out hold             16.0    2.8   20.8            11.1    7.7    4.7
   reduction    out hold             65.1   43.5   31.1            43.6   43.4    4.4
   noc          in  setup            50.4   34.4   21.5            34.5   34.5    6.7
   halo         in  setup           133.3  119.7   21.2           122.9  125.5    5.5
   reduction    in  setup           158.5  131.1   27.4           142.6  131.1   11.5

Input hold and output setup are ruled by the top's own constraints
(section 2) and are not listed. Flat timing's reference flop, the flop
nearest the mean at every corner, lay at the mean at FF (366.2 ps midway)
and 26.1 ps late of it, 7.1%, where the 5% derate gives 18.3 ps; the
stage spreads the tile's part of the path as the top's path to the tile's
pin is spread (about 1.07 at FF), which took the mean loss on the halo
outputs from 4.4 to 1.4 ps.

4 Margins kept
==============

The rule of the specification (section 4.6.1), applied to the losses on
the layout of the first change (29,116 cells, section 5), gave the tile
margins that the eco stage now keeps. On the final layout the rule gives
the same, but for NoC outputs (7 ps, 8 kept) and scan outputs (36 ps, 34
kept; the stage reads every scan output at 58.6 ps or more). No pin is
short of its margin::

   class        dir  worst loss (final)  allowance  kept   release 1.2
   noc          in        4.3              5.0       10       12
   halo_tile    in        3.5              5.0        9       12 / 7
   halo_spine   in        4.3              5.0       10        9
   scalar       in        5.4              5.0       11       14
   control      in        2.9              5.0        8       12
   scan         in      -19.3              5.0        5        5
   noc          out       2.0              5.0        8        5
   halo_tile    out       1.6              5.7        8        5
   halo_spine   out       3.1              5.0        9        5
   psum         out       2.9              5.0        8       13
   control      out       3.2              5.0        9        5
   scan         out      25.8              7.5       34        5

The top's own outputs keep 13 ps (NoC) and 12 ps (halo and reduction),
from the worst losses on the first change's layout (7.3, 6.9 and 6.4 ps)
plus 5 ps. On the final layout those losses are 5.0, 4.7 and 4.4 ps, for
which the rule would give 10 ps; the margins were not lowered, since flat
hold at 5 ps would then rest on the allowance alone.

5 Cost and the runs that decided it
===================================

Placed cells of the top by class (scripts/cell_classes.py) at the final
stage::

   class                               release 1.2   first change   final
   eco pads, tile inputs                       758            955     955
   eco pads, tile outputs                       56              0       0
   eco pads, the top's outputs                   -              -      19
   hold cells, port inputs                     694            687     689
   hold cells, register to register             36            211      39
   hold cells, scan paths                       43             43      43
   slew, cap and fanout buffers              3,012          3,139   3,030
   cells                                    28,680         29,116  28,856

The first change (commit 7d5479b) judged the top's outputs in the repair
against the tile's clock pin. Flat timing passed on it (hold +6.5 ps, the
least tile port margin 7.8 ps), but the repair padded the top's outputs on
branches of their own (hold12353 behind u_halo_link_e.link_tx_data[10],
38.6 ps) to 16 to 20 ps of flat hold at the least, where the timer's
report under the same constraints left those outputs 7.5 ps before the
repair and the stage asks 5. The cause inside the repair was not found.
Eco runs on the same routed top, each with the flow's settings, counted:

============================================ ====== ============================================
Eco stage, top's outputs                     Cells  Result
============================================ ====== ============================================
tile pin reference in the repair (7d5479b)   29,116 flat timing passes; outputs over-padded
the same, as a number on the ideal clock     29,163 not judged further
the same, without -add_delay                 29,117 not judged further
the top's own reference only                 28,837 flat hold +3.9 ps (halo_e_tx_data[10], on
                                                    the flow's extraction): fails
the top's own reference in the repair and    28,841 flat timing passes (+6.5 ps, 7.8 ps)
the stage's own pads by the flat reference
the same, the tile's path spread (56ecb47)   28,856 flat timing passes; kept
============================================ ====== ============================================

A first set of these trials ran without the flow's layout settings (the
tool's hooks, which the make targets pass) and gave 29,206 to 29,460
cells; they are not counted.

The tile is unchanged (38,169 cells, 51.694 mW). The whole cluster holds
334,208 placed cells (release 1.0: 358,955), and 422.58 mW at the workload
(release 1.2: 422.58 mW; the top's own 9.028 mW against 9.027 mW), from
``signoff run --only power`` on the final top; cluster-16 gives the figures
of the whole run.

Flat timing on the final layout (``make flat-check``, FLAT CHECK PASS):
hold +6.5 ps at FF in func and shift (u_spine_status_3 to u_spine_psum_7,
an inner path), the least tile port margin 7.8 ps (u_tile_2, input hold at
FF), the least output of the top 7.7 ps (halo_e_rx_credit), flat setup at
SS +34.5 ps, insertion 581.4 ps without derates, skew 72.0 ps.

6 Not checked
=============

The cause of the repair's padding of the top's outputs beyond its own
reading was not found. The placement and clock tree stages were not
changed, so no change was judged before routing. The scan classes' and
three setup classes' disagreements of section 3 were not mended, since none
takes a pad; their margins are 29 ps and more in flat timing.
