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

5 Scan
======

The cluster has 19 scan chains (interface specification, section 1). Scan
shift runs both clocks at 10 ns with scan_en and scan_mode high.
