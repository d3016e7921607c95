..
   ---------------------------------------------------------------------------
   cells-01.rst
   Placed cells of the top by class and stage
   ---------------------------------------------------------------------------

=====================================================
cells-01: the top's placed cells by class and stage
=====================================================

1 Run
=====

The top was rebuilt at FMA_PIPES = 3 from the current commit's flow, and
its final stage places 32,202 cells against the ceiling of 34,000. This run
sorts those cells by the step that put them in and by the path they serve,
at every stage, and looks for cells that no check needs. Nothing was
rebuilt. The counts come from ``make cell-classes``, which reads each
stage's netlist and DEF with scripts/cell_classes.py and times the added
cells of the final database with scripts/cell_slack.tcl (func and shift, at
SS and FF, on the layout tool's extraction). Taps, fill and the eight tiles
are counted apart from the cells.

2 Cells by class and stage
==========================

The counts below are cells present at the end of each stage. A repair can
take out cells of an earlier stage, so a row can fall.

================================== ========= ========= ========= ========= ========= =========
Class                              floorplan global    place     cts       route     final
================================== ========= ========= ========= ========= ========= =========
synthesised logic                  15,056    14,818    14,777    12,605    12,605    12,605
logic rebuilt by repair            0         0         37        2,230     2,230     2,230
tie cells                          2         2         95        95        95        95
scan flops                         7,661     7,661     7,661     7,661     7,661     7,661
clock gates                        40        40        40        40        40        40
scan output buffers                0         3         3         3         3         3
port buffers                       0         0         72        61        61        61
global placement buffers           0         5,923     4,796     4,231     4,231     4,231
slew, cap and fanout buffers       0         0         605       501       560       560
timing buffers                     0         0         441       994       994       994
hold cells, port inputs            0         0         9         388       527       981
hold cells, tile outputs           0         0         0         40        333       333
hold cells, register to register   0         0         0         103       475       539
hold cells, scan paths             0         0         0         386       499       676
eco pads, tile inputs              0         0         0         0         0         252
eco pads, tile outputs             0         0         0         0         0         466
clock trunk and tile tree          0         0         0         10        10        10
top tree (clk, gated, reg_clk)     0         0         0         465       465       465
cells                              22,759    28,447    28,536    29,813    30,789    32,202
================================== ========= ========= ========= ========= ========= =========

The eco stage's figures equal the final stage's. No balance delay was
needed (the first round read the top's registers at 557.7 ps and the tiles'
at 553.2 ps). Of all classes, 3,084 cells are delay cells (HB), against
3,279 in cluster-09 at FMA_PIPES = 2. The older sort of
scripts/delay_cells.py puts 983 of them between ports and flop D pins
(1,208 in cluster-09) and 339 on the scan enable.

3 What each class is for
========================

Each class is named by the step that inserts it, as the following table
gives.

================================== =================================== ==========================================
Class                              Inserted by                         Purpose
================================== =================================== ==========================================
logic rebuilt by repair            setup repair at cts (remap)         replaces 2,172 synthesised cells
tie cells                          repair_design at place              constants for 312 tied tile pins
port buffers                       place.tcl                           inputs that meet logic before a register
global placement buffers           timing-driven global placement      slew, load and fanout, kept by the placer
slew, cap and fanout buffers       repair_design, place and route      electrical limits
timing buffers                     repair_timing -setup, place and cts setup
hold cells                         repair_timing, cts, route and eco   hold, sorted by the path they delay
eco pads                           eco.tcl                             tile pin budgets with each class's margin
clock trunk, tile tree, top tree   cts.tcl and the tree builder        clk and reg_clk
================================== =================================== ==========================================

4 Classes without a cause
=========================

The table below gives, for the hold cells and pads of the final stage, the
worst slack through them in any of the four sessions and how many could go
with hold kept at the flow's 5 ps (for pads and the cells on tile pins, at
the margin of the pin's class in the eco stage's own reports). Cells are
taken out of each chain smallest delay first, as if all stood on its worst
branch.

================================== ====== ======= ======== ============
Class                              cells  untimed worst    removable
                                                  hold ps
================================== ====== ======= ======== ============
hold cells, port inputs            981    0       11.7     300
hold cells, tile outputs           333    0       52.8     20
hold cells, register to register   539    0       22.9     512
hold cells, scan paths             676    450     15.0     148
eco pads, tile inputs              252    0       18.5     3
eco pads, tile outputs             466    0       41.1     0
================================== ====== ======= ======== ============

Scan enable. 450 hold cells lie between scan_en and SE pins, and no mode of
sign-off times them, because both modes hold scan_en by case analysis. The
flow frees scan_en with an input delay against the ideal clock (min 0 at
time 0), while the top's registers are clocked about 336 ps later at FF, so
every SE pin reads a large hold miss::

   [INFO RSZ-0046] Found 4066 endpoints with hold violations.
   final |  0 |  25 | ... | -254.347 | -429528.359 | u_sequencer.perf_sweep\[10\]$_DFFE_PP_/SE

Hold repair inside setup repair. repair_timing -setup also inserts hold
cells in this layout tool (743 at cts, 460 at route), and both scripts call
it before defer_level_hold, so port inputs and tile outputs take hold cells
on estimates again, which cluster-09 meant to stop. Run again on the tree
stage's database with the deferral first, the route stage's setup repair
inserted 30 hold cells instead of 460. The same move at cts ended with more
cells (30,526 against 29,813), because the scan enable's misses there
dominate its hold work, so it is not proposed for cts.

Register to register. 512 of the 539 hold cells can go on extracted wires,
and 475 of them come from the tree and route stages' repairs on estimates.
One such path runs from u_spine_plane_2.stage_out[61] to an entry register of
NoC lane 2 through four HB1xp67 cells (57 ps) with 59.3 ps of hold slack at
FF.

Constant nets. 501 global placement buffers lie between 55 of the 95 tie
cells and the tied inputs of the tiles' far ports (halo_far_rx_data,
halo_far_rx_valid and halo_far_tx_credit). These pins lie on the tile's far
edge, 133 um from the spine where every tie cell stands, and the placer
buffered the long constant nets for load and slew. Even so the eco stage still reports
12 pins past their limit (worst u_tile_4/halo_far_rx_data[4], by 44%).

Kept placement buffers. Global placement kept its repair (5,923 buffers,
+15.35% area), of which 4,231 survive, 3,072 of them where setup slack
exceeds a quarter of the period. On the final placement, with the 3,852
that could be removed taken out, the place stage's repair_design and
repair_timing put back 2,727 cells, with placement-estimate WNS at -71.0 ps
against -65.5 ps before.

The eco pads and the hold cells on tile outputs are not without a cause.
The class margins of the eco stage need them, and only 23 of the 1,051
could go. The 466 output pads follow from the raised margins of the
specification's section on margins kept at the top's repair (384 pads
in cluster-09 at 15 ps).

5 Proposed flow changes
=======================

None of these changes was made or rebuilt. The savings are expected
counts from the figures above, and they overlap where noted.

=== ================================================ ================================ ===========
No. Change                                           Script and line                  Expected
=== ================================================ ================================ ===========
1   no hold check from scan_en to the top's          flow/cgt_cluster/setup.tcl,      about 410
    registers, in free_reg_clk_enable                proc at line 109
    (set_false_path -hold -from scan_en -to
    [all_registers]), leaving the tiles'
    scan_en pins to the eco budget
2   defer_level_hold before the setup repair         flow/cgt_cluster/route.tcl,      about 300
    of the route stage                               lines 63 and 64 above line 58
3   no hold repair on global routes, leaving it      flow/cgt_cluster/route.tcl,      up to 500
    to the eco stage's extracted repair              line 65
4   global placement keeps none of its repair        flow/cgt_cluster/place.tcl,      about 1,100
    (-keep_resize_below_overflow 0)                  line 29
5   set_dont_touch on the tie nets to tile pins      flow/cgt_cluster/place.tcl,      up to 500,
    before global placement                          before line 29                   partly in 4
=== ================================================ ================================ ===========

Change 1 saves the 412 untimed cells that feed SE pins alone. Change 2
saves the port input cells that extracted wires show to be spare, since the
eco stage adds back those that are needed, and about 20 on tile outputs.
Change 3 removes the route stage's 457 hold cells and most of the 372
register-to-register cells that it leaves, but moves that work after
detailed routing. Change 4 rests on the what-if on the final placement
alone. Change 5 depends on sign-off reading constant nets as it did in
cluster-09. Changes 4 and 5 overlap, because the what-if of change 4 also
removed the buffers on the tie nets. If the savings hold in a rebuild, the
changes together take between about 2,300 and 2,800 cells off the top.

6 Not checked
=============

- No change was rebuilt, so none of the savings, the setup slack behind
  them or the router's result on them is measured.
- The removable counts use the layout tool's extraction in func and shift at
  SS and FF. Sign-off's extraction, TT and flat timing were not run, and
  tile pin margins rest on the eco stage's reports against the tiles' views.
- The what-if of change 4 started from the final placement with fill
  removed, not from global placement, and 379 of the 4,231 buffers could
  not be removed there.
- Whether sign-off's electrical check reads the tie nets of change 5 was
  not checked (``signoff run --only electrical`` on a rebuilt top).
- Why the setup repair inserts hold cells was seen only in its log and the
  route what-if. No option of the command was found that turns it off.
