..
   ---------------------------------------------------------------------------
   cells-02.rst
   Placed cells of the signed-off top by class
   ---------------------------------------------------------------------------

=================================================
cells-02: the signed-off top's cells by class
=================================================

1 Run
=====

`make cell-classes` counted the cells of the top of cluster-12 (commit
67ab60b) at every stage, from each stage's netlist and DEF, and timed the
added cells of the final database in func and shift at SS and FF. The
counter now takes the placer's wire-length buffers (max_length) among the
slew, load and fan-out buffers; it stopped on them at first, as it must on
a cell that fits no class.

2 Results
=========

The counts by class and stage are shown below, as the counter printed
them. Taps, fill and the tiles are counted apart::

   class                              floorplan    global     place       cts     route       eco     final      new at
   synthesised logic                     15,073    14,812    14,812    14,002    14,002    14,002    14,002   floorplan
   logic rebuilt by repair                    0         0         0       968       968       968       968         cts
   tie cells                                  2         2        83        84        84        84        84   floorplan
   scan flops                             7,661     7,661     7,661     7,661     7,661     7,661     7,661   floorplan
   clock gates                               40        40        40        40        40        40        40   floorplan
   scan output buffers                        0         3         3         1         1         1         1      global
   port buffers                               0         0        73        73        73        73        73       place
   global placement buffers                   0     5,865     4,926     4,385     4,385     4,385     4,385      global
   slew, cap and fanout buffers               0         0       770       655       664       664       664       place
   timing buffers                             0         0       410       591       591       591       591       place
   hold cells, port inputs                    0         0         9         0         0       992       992       place
   hold cells, tile outputs                   0         0         0         0         0         6         6         eco
   hold cells, register to register           0         0         0        45       279       365       365         cts
   hold cells, scan paths                     0         0         0        70       171       201       201         cts
   eco pads, tile inputs                      0         0         0         0         0         1         1         eco
   eco pads, tile outputs                     0         0         0         0         0     1,722     1,722         eco
   trunk                                      0         0         0         4         4         4         4         cts
   tile tree                                  0         0         0         6         6         6         6         cts
   top tree, clk                              0         0         0       217       217       217       217         cts
   top tree, gated clocks                     0         0         0       197       197       197       197         cts
   top tree, reg_clk                          0         0         0         5         5         5         5         cts
   balance delays                             0         0         0         2         2         2         2         cts
   cells                                 22,776    28,383    28,787    29,006    29,350    32,187    32,187
   taps (apart)                           2,598     2,598     2,598     2,598     2,598     2,598     2,598
   fill and decap (apart)                     0         0         0         0   106,608   106,467   106,467
   tiles (apart)                              8         8         8         8         8         8         8

The delay cells by the path they lie on::

   delay cells (HB) by path           floorplan    global     place       cts     route       eco     final
   port inputs                                0        86        95        54        52     1,056     1,056
   port outputs                               0         0         0         2         2         2         2
   tile inputs                                0       373       314       249       249       249       249
   tile outputs                               0        47       457        59        60        66        66
   register to register                       0       100       109       134       359       445       445
   scan paths                                 0        26        35       137       234       264       264
   reset                                      0         3         3         2         2         2         2
   delay cells                                0       635     1,013       637       958     2,084     2,084

Against cells-01 (the 612 x 324 um top at commit 6ded55e, 32,202 cells),
three causes found there are gone: the 450 hold cells on scan enables, which
no mode times (the free scan enable's delay now counts from the mean clock
arrival), the hold cells that the route stage's setup repair gave to the
level crossings on estimates, and those that the tree step's gave to paths
into tile inputs (both repairs now run behind the deferral). The eco stage
repairs those paths on extracted wires instead: 992 hold cells on port
inputs and 1,722 pads on tile outputs, at the margins of the specification
(section 4.6.1). The top places 32,187 cells, within its ceiling of 34,000.

The counter's slack table finds 414 of the port input hold cells, 362 of
the register-to-register ones and 152 on scan paths that could go with 5 ps
of hold kept, and 4 of the tile output pads that could go with the class's
margin kept. These were not removed: the eco stage's margins come from the
loss measured between its extraction and flat timing, and a removal would
need a rerun of both sign-off and flat timing.

3 Not checked
=============

The removable counts use the layout tool's extraction alone, not sign-off's
or flat timing. The constant nets to the far ports still carry their
buffers (the placer's global placement buffers include them).
