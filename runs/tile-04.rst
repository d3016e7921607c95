..
   ---------------------------------------------------------------------------
   tile-04.rst
   First clock tree of the tile
   ---------------------------------------------------------------------------

=========================
tile-04: first clock tree
=========================

1 Run
=====

The clock tree was built on the placed tile with LVT buffers (BUFx4 to
BUFx12) and clock wires estimated on M5. The SRAMs' clock pins were taken off
the clock net before the tree and joined to the nearest leaf net of the
register tree after it, so that they are clocked with the flops around them.
The constraints were then read again with the tree built, so that the port
budgets count from the mean arrival at the registers, and setup and hold were
repaired at SS and FF.

2 Results
=========

The tree builder reported::

   [INFO CTS-0010]  Clock net "clk" has 6681 sinks.
   [INFO CTS-0018]     Created 299 clock buffers.
   [INFO CTS-0901]  Latency 222.4 - 227.7 ps, skew 5.3 ps, largest slew at a
   register 37.0 ps, wire 8410 um

The insertion delay is within the 250 ps planned for the tile. Hold repair at
FF found 1,964 endpoints below 5 ps of margin, most of them scan data inputs
fed straight from the flop before, and added 1,389 buffers. The figures
before and after the tree are shown in the following table.

================================ ============ ============
Figure                           Placed       Clock tree
================================ ============ ============
cells                            29,786       31,560
cell area (um2)                  4,725        4,901
utilization (%)                  64.1         65.3
worst setup slack at SS (ns)     0.052        0.005
worst hold slack at FF (ns)      -0.010       0.005
================================ ============ ============

3 Not checked
=============

Clock latency and skew at the SRAM pins were read from the latency report
only (up to 283 ps at the halo SRAM's read clock, SS with derates). The
shift mode's hold behind the clock gates is not timed by the flow, because a
clock gate with its test enable held high passes no edge in the timer.
