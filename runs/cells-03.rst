..
   ---------------------------------------------------------------------------
   cells-03.rst
   Placed cells of the release 1.0 tile by class
   ---------------------------------------------------------------------------

=================================================
cells-03: the release 1.0 tile's cells by class
=================================================

1 Run
=====

`make cell-classes-tile` counted the cells of the tile of release 1.0 (tag
release-1.0, commit 334e69a, whose tile sources and flow are unchanged at
3292945) at every stage, from each stage's netlist and DEF, and timed the
added cells of the final database in func and shift at SS and FF. The final
database was named old to make (``-o``), so nothing was rebuilt. The tile's
final stage comes from route, so the table has no eco column.

The counter takes the level with ``--top``. At the tile the six plane SRAMs
and the halo SRAM are counted apart, and hold and delay cells on paths that
end at an SRAM input or start at an SRAM output form classes of their own.
The SRAM pin directions come from the platform's LEFs. On the first run the
counter stopped at the floorplan stage on the tile's reset register, because
its reader skipped the one unescaped cell name with a dollar sign in the
synthesised netlist (``core_rst_n$_DFF_P_``). The reader now takes such
names. The top's netlists hold none, and `make cell-classes` prints the
same tables as cells-02, from slack tables that came out identical.

2 Results
=========

The counts by class and stage are shown below, as the counter printed
them. Taps, fill and the SRAMs are counted apart::

   class                              floorplan    global     place       cts     route     final      new at
   synthesised logic                     27,773    27,262    27,048    26,985    26,985    26,985   floorplan
   logic rebuilt by repair                    0         0       174       228       228       228       place
   tie cells                                  1         1         3         3         3         3   floorplan
   scan flops                             7,666     7,666     7,666     7,666     7,666     7,666   floorplan
   clock gates                                4         4         4         4         4         4   floorplan
   scan output buffers                        0         2         2         2         2         2      global
   port buffers                               0         0        30        30        30        30       place
   global placement buffers                   0     2,539     2,377     2,377     2,377     2,377      global
   slew, cap and fanout buffers               0         0         9         9        11        11       place
   timing buffers                             0         0       405       398       398       398       place
   hold cells, port inputs                    0         0         1       277       600       600       place
   hold cells, SRAM inputs                    0         0         4       416       427       427       place
   hold cells, register to register           0         0         1       143       158       158       place
   hold cells, scan paths                     0         0         0       854     1,597     1,597         cts
   hold cells, reset                          0         0         0        16        29        29         cts
   clock tree                                 0         0         0       323       323       323         cts
   SRAM clock buffers                         0         0         0         8         8         8         cts
   cells                                 35,444    37,474    37,724    39,739    40,846    40,846
   taps (apart)                           1,944     1,944     1,944     1,944     1,944     1,944
   fill and decap (apart)                     0         0         0         0    54,062    54,062
   macros (apart)                             7         7         7         7         7         7

The delay cells by the path they lie on::

   delay cells (HB) by path           floorplan    global     place       cts     route     final
   port inputs                                0         7        13       290       632       632
   port outputs                               0         0         0         0         0         0
   SRAM inputs                                0         9         8       426       437       437
   SRAM outputs                               0         0         0         0         0         0
   register to register                       0        92       241       375       390       390
   scan paths                                 0         4        42       898     1,642     1,642
   reset                                      0         0         0        16        30        30
   delay cells                                0       112       304     2,005     3,131     3,131

The tile places 40,846 cells, 5,402 more than synthesis gave it. The
2,811 hold cells are the largest share, and all of them are delay cells.
More than half lie on scan paths, almost all ending at the SI pin of the
next flop of a chain. The tree step placed 1,706 hold cells and the route
stage 1,105 more. The rebuffer cells number 2,775 (2,377 from global
placement and 398 from timing repair). No hold cell lies on a path to an
output port or from an SRAM output, so those two rows are left out of the
first table. As at the top, a hold cell whose fan-in reaches rst_n or the
reset register counts as reset ahead of the SRAM and port classes, and 5 of
the 29 end at an SRAM's chip enable.

The added cells of the final database, timed on its own extraction, are
shown below as the counter printed them::

   added cells, final                cells  untimed  hold ps  setup ps  setup>T/4  margin  removable
   scan output buffers                   1        0     66.3     675.1          1
   port buffers                         30        1     16.7     247.9         21
   global placement buffers          2,377      448     15.2      40.0      1,377
   slew, cap and fanout buffers         11        1     36.7     156.1          8
   timing buffers                      398       42     10.7      50.4        193
   hold cells, port inputs             600        0     16.3     284.6        561     5.0        298
   hold cells, SRAM inputs             427        0     20.8     263.9        412     5.0        104
   hold cells, register to register    158        0     20.0     216.8        127     5.0         53
   hold cells, scan paths            1,597        2     10.7     146.0      1,592     5.0      1,110
   hold cells, reset                    29        0     16.7     247.9         24     5.0         17
   hold cells                        2,811        2                                   5.0      1,582

With 5 ps of hold kept, the tile's flow margin, 1,582 of the 2,811 hold
cells could go, 1,110 of them on scan paths. They were not removed. The
flow repairs hold on placement and global-route estimates at both corners
with scan_en free, while these tables time the extracted wires one corner
a session. Which of these differences leaves the spare hold was not
examined. Every untimed cell lies on the scan_en tree, which both modes
hold constant. Func and shift give the same hold slack at every hold cell,
because the kit's scan flop also has a hold check at SI without a
condition on SE.

3 Failure check
===============

The counter was run by hand on a copy of the tile's stages whose final DEF
and netlist each hold one added NAND2x1 cell (``spare_nand_0``), and it
stopped as it must::

   error: final: 1 cells fit no class, such as ['spare_nand_0 (NAND2x1_ASAP7_75t_R)']

With the cell in the DEF alone it stopped on the difference between the two
files, and without the cts folder it stopped on the missing stage. These
cases are not part of `make check-demos`.

4 Not checked
=============

The removable counts use the layout tool's extraction alone, not sign-off's,
and removing the cells would need a new route and sign-off. A path class
rests on a walk of at most 400 nets of the cell's fan-in, so a reset or port
source deeper in a cone is not seen.
