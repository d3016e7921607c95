..
   ---------------------------------------------------------------------------
   integration.rst
   Notes for integrating cgt_cluster into the chip
   ---------------------------------------------------------------------------

=======================================
jayapura-cgt cluster: integration notes
=======================================

1 Hand-off views
================

The cluster is handed over as the views below, each built by make from the
repository.

=========================== ==================================================
View                        Content
=========================== ==================================================
GDS                         cgt_cluster with the eight cgt_tile instances
LEF                         abstract of cgt_cluster, pins and M7 straps
Liberty                     timing views at SS, TT and FF
netlist                     the routed Verilog netlist of both levels
SPEF                        extracted parasitics of both levels
SDC                         constraints by mode (func, shift)
tile abstract               LEF and Liberty of cgt_tile
budget set                  the tile's port budgets, in its constraints
=========================== ==================================================

2 Clocks
========

clk enters at the north-west corner of the cluster and reg_clk on the north
edge. The port budgets of the interface specification count from the mean
clock arrival over every flop of the cluster, the tiles' flops included, not
from the clk pin. That mean lies 560.1 ps after the clk pin at SS and
352.9 ps at FF (run cluster-09, the eco stage's estimate on the layout
tool's extraction). The top's own registers are clocked about 27 ps earlier
at SS (533.1 ps), so the top's layout is repaired against the later mean
(the eco stage of the top's flow). The sign-off command, which reads the
tiles as their views, counts the top's port budgets from the mean at the
top's own registers; the top meets both.

The chip must therefore clock the registers at the other end of the NoC
port, the cluster halo links and the reduction link so that their mean
arrival equals that mean, within the skew that the chip's own budget
allows. The flat timing reports of the
cluster give that arrival at each corner. A chip that clocks these registers
at the clk pin instead sees the output budgets shortened by the whole
insertion delay and the input hold margins lengthened by it.

3 Resets
========

rst_n and reg_rst_n may be asserted and released at any time. Each clock must
run for at least four of its cycles while its reset is asserted, because
both the assertion and the release are synchronised. The handshake outputs
are low after the third edge of their clock after the pin falls. In scan mode (scan_mode
high) both synchronisers are bypassed, so that the tester controls reset
directly.

4 Links
=======

The east link of one cluster connects to the west link of the next, port to
port (halo_e_tx_* to halo_w_rx_* and back). Both ends are on clk and need no
synchroniser. The west link of the first cluster and the east link of the
last are set as boundaries in CTRL, and so are both links of a cluster that
runs alone. A link that is not a boundary must have a partner whose up level
is driven.

The reduction network receives one flit on red_tx after each INIT and
ITERATE sweep of every cluster and must answer each cluster with one flit of
the global sums on red_rx. Every cluster must receive the same sums, because
the stop decision is taken in each cluster from them.

5 Reduction network latency
===========================

An iteration of a solve is the cluster's sweep of 1,792 cycles plus the
scalar gap. The gap holds the round trip of the chip reduction network, L
cycles from the cycle in which red_tx_valid is high to the cycle in which
red_rx_valid is high, and 165 cycles inside the cluster. An iteration
therefore takes 1,957 + L cycles. Where L varies from sweep to sweep, the
longest round trip sets the iteration.

The requirement of 2,048 cycles an iteration holds for a round trip of at
most 91 cycles. Each cycle beyond 91 adds one cycle to the iteration, so
a round trip of 128 cycles gives 2,085 cycles an iteration and one of 256
gives 2,213. The figures were measured with the testbench's stand-in for the
network (run margin-01).

6 Scan
======

The cluster has 19 scan chains (interface specification, section 1). Scan
shift runs both clocks at 10 ns with scan_en and scan_mode high.

7 Hand-off folder
=================

``make handoff`` builds both levels to GDS, runs the whole sign-off command on
each level when its layout or configuration has changed, runs the flat check
on the sign-off netlists and parasitics, and then assembles build/handoff.
The folder holds the files listed in the following table.

=============================== ==============================================
File                            Content
=============================== ==============================================
gds/cgt_cluster.gds             the assembled cluster, filled, with the tile's
                                GDS in each of the eight instances
gds/cgt_tile.gds                the tile's own GDS
abstract/cgt_tile.lef           the tile's abstract
abstract/cgt_tile_CORNER.lib    the tile's timing views at SS, TT and FF
netlist/LEVEL.v                 the final netlist of cgt_tile and cgt_cluster
spef/LEVEL_CORNER.spef          extracted parasitics of each level at SS, TT
                                and FF
sdc/LEVEL.MODE.sdc              constraints of each level in func and shift
budgets/budgets.txt, .csv       the tile's port budgets by group, their
                                derivation and the worst margin that flat
                                timing found in each placement
timing/ports_MODE_CORNER.csv    every tile port of every placement against its
                                budget
timing/MODE_SS_setup.txt        worst setup paths of each path group
timing/MODE_FF_hold.txt         worst hold paths of each path group
timing/flat_check.rpt           the flat check's summary
clock/clock.txt                 insertion and skew by tile and top, and the
                                clock latency of the chip's link registers
clock/flops_MODE_CORNER.csv     the clock arrival at every flop
reports/latency.txt             both fixed latencies of every tile
reports/ir_drop.txt             static drop of both levels and their sum per
                                rail
MANIFEST.txt, MANIFEST.csv      size, sha256, commit and origin of each file
=============================== ==============================================

The netlists and parasitics are those that the sign-off command writes from
the final DEF of each level, and the flat reports are made from exactly
these files. The sign-off command extracts one RC corner, so the three SPEF
files of a level are identical. The constraints source the sign-off
command's sdc.tcl, whose at_mean_arrival gives the reference for the port
budgets.

The manifest checks that the GDS, LEF, Liberty and SDC files are those that
sign-off judged, that the flat runs read the netlists and SPEF of the folder
and that the cluster GDS holds the tile's GDS and its fill. Assembly fails
when a source of either sign-off run has changed since the run. With
HANDOFF_ALLOW_STALE=1 the folder is assembled anyway and the manifest lists
the changed files.

The cluster's own LEF and Liberty views of section 1 are not built by any
make target yet, so the folder does not hold them.
