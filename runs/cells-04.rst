..
   ---------------------------------------------------------------------------
   cells-04.rst
   Placed cells of both levels by class, release 1.1
   ---------------------------------------------------------------------------

==================================================
cells-04: both levels' cells by class, release 1.1
==================================================

1 Run
=====

`make cell-classes-tile` and `make cell-classes` counted the cells of the
tile and of the top at every stage, from each stage's netlist and DEF, and
timed the added cells of each final database in func and shift at SS and
FF. The tile was built at commit aed92c8 and the top at d32dfc9, the
builds of tile-15 and cluster-13. The counter
stopped twice on this build, as it must on a cell that fits no class: on
the top's buffers behind tie cells (272 of them in the first build), and
on the tile's seven input port delay cells (``port_hold*``). Both have a
class of their own now.

2 Tile
======

The tile's counts by class and stage are shown below, as the counter
printed them. Taps, fill and the SRAMs are counted apart::

   class                              floorplan    global     place       cts     route     final      new at
   synthesised logic                     27,771    27,771    27,264    27,244    27,244    27,244   floorplan
   logic rebuilt by repair                    0         0       670       662       662       662       place
   tie cells                                  1         1         3         3         3         3   floorplan
   buffers behind tie cells                   2         0         0         0         0         0            
   scan flops                             7,666     7,666     7,666     7,666     7,666     7,666   floorplan
   clock gates                                4         4         4         4         4         4   floorplan
   scan output buffers                        0         2         1         2         2         2      global
   port buffers                               0         0        17        17        17        17       place
   slew, cap and fanout buffers               0         0       991       982       985       985       place
   timing buffers                             0         0       565       641       641       641       place
   hold cells, port inputs                    0         0         1       310       316       316       place
   hold cells, SRAM inputs                    0         0         8       270       282       282       place
   hold cells, register to register           0         0        32        77        99        99       place
   hold cells, scan paths                     0         0         0        44        46        46         cts
   hold cells, reset                          0         0         0        10        11        11         cts
   clock tree                                 0         0         0       320       320       320         cts
   SRAM clock buffers                         0         0         0         8         8         8         cts
   cells                                 35,444    35,444    37,222    38,260    38,306    38,306
   taps (apart)                           1,944     1,944     1,944     1,944     1,944     1,944
   fill and decap (apart)                     0         0         0         0    51,503    51,503
   macros (apart)                             7         7         7         7         7         7

The delay cells by the path they lie on::

   delay cells (HB) by path           floorplan    global     place       cts     route     final
   port inputs                                0         0         1       313       319       319
   port outputs                               0         0         0         0         0         0
   SRAM inputs                                0         0         8       270       280       280
   SRAM outputs                               0         0         0         0         0         0
   register to register                       0         0       193       238       260       260
   scan paths                                 0         0        12        59        61        61
   reset                                      0         0         2        12        13        13
   delay cells                                0         0       216       892       933       933

The added cells of the final database, timed on its own extraction::

   added cells, final                cells  untimed  hold ps  setup ps  setup>T/4  margin  removable
   synthesised logic                    42        0     64.8     260.7         40                   
   port buffers                         17        0     12.8     319.8         17                   
   slew, cap and fanout buffers        908      284     15.6      47.3        532                   
   timing buffers                      641       65     11.8      35.6        363                   
   hold cells, port inputs             316        0     12.0     311.6        316     5.0         23
   hold cells, SRAM inputs             282        0     24.3     413.1        282     5.0        132
   hold cells, register to register     99        0     18.4     275.9         70     5.0          5
   hold cells, scan paths               46        0     14.1     157.9         43     5.0         17
   hold cells, reset                    11        0     12.8     332.0         11     5.0          1
   hold cells                          754        0                                   5.0        178

The tile places 38,306 cells, 2,862 more than synthesis gave it, against
5,402 more at release 1.0 (40,846 placed, runs/cells-03), so its overhead
fell by 47%. The causes and what was done about each are given in the
following table.

========================== ========= ========= ================================================
Class                      Release   1.1       Cause, and whether it can go
========================== ========= ========= ================================================
hold cells, scan paths     1,597     46        Chains stitched by place hopped between clock
                                               leaves. They are stitched again leaf by leaf
                                               after the tree, so nearly all went.
hold cells, SRAM inputs    427       282       An SRAM's 50 ps hold against a flop's 10 ps. Its
                                               clock now leaves the tree two buffer levels
                                               above its nearest leaf. The rest is the SRAM's
                                               own hold, and stays.
hold cells, port inputs    600       316       Port budgets against the tile's mean arrival.
                                               They stay, with 12 ps kept at the route stage.
hold cells, reg to reg     158       99        Skew between leaves. They stay.
global placement buffers   2,377     0         The placer's resized buffers are no longer kept
                                               (GPL -keep_resize_below_overflow 0), and repair
                                               puts back 985 slew and fan-out buffers where
                                               the limits need them.
timing buffers             398       641       Setup repair of the FMA pipes, which stays.
clock tree, SRAM clocks    331       328       The tree, and a BUFx4 for each SRAM clock.
========================== ========= ========= ================================================

With 5 ps kept, 178 of the 754 hold cells could still go by the counter's
table, 132 of them at SRAM inputs. The route stage took out 156 with their
class margin kept, and put none back. The counter times one corner a
session, where the route stage reads both, so the two counts differ.

3 Top
=====

The top's counts by class and stage, as the counter printed them. Taps,
fill and the tiles are counted apart::

   class                              floorplan    global     place       cts     route       eco     final      new at
   synthesised logic                     15,072    14,810    14,809    14,809    14,809    14,809    14,809   floorplan
   tie cells                                  2        25        25        25        25        25        25   floorplan
   buffers behind tie cells                   3       136       136       136       136       136       136   floorplan
   scan flops                             7,661     7,661     7,661     7,661     7,661     7,661     7,661   floorplan
   clock gates                               40        40        40        40        40        40        40   floorplan
   scan output buffers                        0         3         3         2         2         2         2      global
   port buffers                               0         0        75        75        75        75        75       place
   slew, cap and fanout buffers               0         0     3,238     3,084     3,100     3,176     3,176       place
   timing buffers                             0         0       838       911       911       911       911       place
   hold cells, port inputs                    0         0         5         0         0       721       721       place
   hold cells, register to register           0         0         0        21       149        68        68         cts
   hold cells, scan paths                     0         0         0        38       101        42        42         cts
   eco pads, tile inputs                      0         0         0         0         0       695       695         eco
   eco pads, tile outputs                     0         0         0         0         0       106       106         eco
   trunk                                      0         0         0         4         4         4         4         cts
   tile tree                                  0         0         0         6         6         6         6         cts
   top tree, clk                              0         0         0       218       218       218       218         cts
   top tree, gated clocks                     0         0         0       124       124       124       124         cts
   top tree, reg_clk                          0         0         0         5         5         5         5         cts
   balance delays                             0         0         0         2         2         2         2         cts
   cells                                 22,778    22,675    26,830    27,161    27,368    28,826    28,826
   taps (apart)                           1,902     1,902     1,902     1,902     1,902     1,902     1,902
   fill and decap (apart)                     0         0         0         0    80,471    80,372    80,372
   tiles (apart)                              8         8         8         8         8         8         8

The delay cells by the path they lie on::

   delay cells (HB) by path           floorplan    global     place       cts     route       eco     final
   port inputs                                0         0        58        56        55       775       775
   port outputs                               0         0         0         0         0         0         0
   tile inputs                                0         0       296       294       294       818       818
   tile outputs                               0         0       208        73        74        88        88
   register to register                       0         0        43        88       211       134       134
   scan paths                                 0         0        44        79       143        89        89
   reset                                      0         0         2         2         2         4         4
   delay cells                                0         0       651       592       779     1,908     1,908

The added cells of the final database, timed on its own extraction::

   added cells, final                cells  untimed  hold ps  setup ps  setup>T/4  margin  removable
   port buffers                         75        1     10.5     120.1         56                   
   slew, cap and fanout buffers      3,169      261      6.9      81.6      2,541                   
   timing buffers                      911       53     10.5      39.0        735                   
   hold cells, port inputs             721        0      9.6     138.5        260     5.0         90
   hold cells, register to register     68        0     15.7     163.3         15     5.0         58
   hold cells, scan paths               42        0     11.2     197.8         38     5.0         17
   eco pads, tile inputs               695        0     15.7     273.5        693  budget          8
   eco pads, tile outputs              106        0     20.8     817.7        106  budget          0

The top places 28,826 cells, 6,048 more than synthesis, against 9,411 more
at release 1.0 (32,187 placed, runs/cells-02), so its overhead fell by 36%.
The causes and fixes are given in the following table.

========================== ========= ========= ================================================
Class                      Release   1.1       Cause, and whether it can go
========================== ========= ========= ================================================
global placement buffers   4,385     0         Long-wire buffers of global placement on an
                                               estimate of 32.3 ohm/um, where the routed top's
                                               wires averaged 23.5 and its long nets lay 94% on
                                               M7. Wires are now estimated on M4 and M5, the
                                               placer's buffers are taken out, and repair puts
                                               back 3,176 where slew, load and fan-out need
                                               them.
constant nets              555       161       Synthesis tied every constant tile pin to one
                                               net over the die (84 tie cells and 471
                                               buffers). The far halo pins lie on the tile's
                                               outer edge, 125 um of M7 from the spine's rows,
                                               with 10 fF each. Each tile now has its own tie
                                               cells, and the far pins a buffer for every two.
                                               A buffer for 24 of them gave 1.18 ns of slew at
                                               SS in sign-off (trial B4).
logic rebuilt by repair    968       0         Setup repair rebuilt and cloned gates, which
                                               grew the logic by 137 to 351 cells from one
                                               placement to the next. The top has the setup
                                               slack to do without.
eco pads, tile outputs     1,722     106       The spine stages that capture tile outputs were
                                               clocked level with the tiles. The top's
                                               registers now stand 32 ps ahead of the tiles
                                               at SS at the tree step.
eco pads, tile inputs      1         695       The other side of the same balance: the NoC and
                                               scalar stages launch early into the tiles. A pad
                                               is sized to the pin's shortfall.
hold cells, port inputs    992       721       Sign-off's port budgets count from the top's
                                               mean arrival with the derates and no
                                               reconvergence credit. The NoC inputs' capture
                                               stages also launch into the tiles, so a clock
                                               shift there moves pads between the two sides.
                                               They stay.
hold cells, other          566       110       Register-to-register and scan hold cells, taken
                                               out in the eco stage where their slack exceeds
                                               their class margin, then timed again.
top tree                   419       347       Leaves of up to 32 flops within 80 um. With the
                                               builder's default reach, one placement gave
                                               leaves of 16 flops and 491 buffers.
========================== ========= ========= ================================================

4 Trials at the top
===================

The trials below were built at the final outline. X12, X22 and X23 ran on
an earlier machine, whose logs were not kept, so only the figures noted at
the time are given. B1 to B9 were built in this run's session; B9 is the
build that cluster-13 signed off.

======= ============================================= =========== ===============================
Trial   Change                                        Top cells   Outcome
======= ============================================= =========== ===============================
X12     top and tiles level                           ..          1,261 pads on tile outputs
X22     BUFx2 pads alone                              ..          437 pins took a second pad
X23     top 22.5 ps ahead, M4 and M5 estimate, ties   29,237      889 pads on tile inputs
B1      top 23 ps ahead, one tie net a tile           29,943      695 in, 537 out, 585 on ties
B2      a buffer for 24 far pins, top 48 ps ahead     29,414      1,073 in, 0 out
B3      as B2, top 28 ps ahead                        29,237      stopped after eco
B4      as B2, top 34 ps ahead                        28,805      far pins at 1.18 ns of slew,
                                                                  5 scan outputs unbuffered
B5      a buffer for every 2 far pins, outputs kept   29,551      491 clock buffers, leaves of 16
B6      B5 with leaves of 32 within 80 um             29,113      859 pads
B7      B6 with no spare at the hold cell removal     29,056      10 port pins over the slew limit
B8      port buffers on tile-driven outputs, spaced   28,871      far pins up to 259 ps of slew
        input wires, slew repair after the removal,
        setup repair without remap or cloning
B9      B8 with the far buffers sized to BUFx12f      28,826      signed off (cluster-13)
        once placed
======= ============================================= =========== ===============================

How far the top's registers stand ahead of the tiles decides how the eco
pads divide between tile inputs and outputs. At B1's offset, the eco
stage's first round read 586 tile inputs and 532 outputs short of their
margins. Counted from that report, a
top about 10 ps earlier at FF leaves some 880 pins to pad. The balance
takes steps of 20 to 29 ps at SS with one delay buffer ahead of the root,
so its cells include BUFx8 and BUFx16f for shorter steps, and the root's
size is tried last. From one placement to the next the count moved by up
to 500 cells with the same settings (B5 against B4), mostly in the clock
tree, the logic that setup repair rebuilt, and the hold cells that follow
the tree's skew. B6 and B8 take away the first two of these. Spacing
the far wires too, or spacing both on M6, detoured other input wires in
trials between B8 and B9, whose slew then broke the limit.

5 Not checked
=============

The removable counts use the layout tool's extraction, not sign-off's. The
margins on tile ports are those derived from release 1.0 and measured
again in gap-02. B3's pads were not counted, since its run was stopped
after the eco stage. The slew, load and fan-out buffers were not divided
by the class of net they serve (NoC lanes over the south tiles, register
port over the north row, spine runs); 261 of them are untimed in both
modes and lie on the scan_en tree.
