..
   ---------------------------------------------------------------------------
   tile-06.rst
   LVT flops and hold repair with delay cells
   ---------------------------------------------------------------------------

===================================================
tile-06: LVT flops and hold repair with delay cells
===================================================

1 Run
=====

Synthesis had chosen RVT for most flops, although the flow names LVT first
and builds the clock tree in LVT. The flops were then held to the first
flavour. Setup at SS did not move (59 ps before, 58 ps after, placed), because
the worst paths lie inside the FMA pipes, but hold repair behind the tree grew
from 1,486 to 2,794 buffers::

   [INFO RSZ-0046] Found 1964 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2645 hold buffers.

Most of these endpoints are scan data inputs, fed from the QN pin of the flop
before with almost no wire.

2 Fix
=====

The kit's delay cells (HB1xp67 to HB4xp67) fall under the ``*xp*`` pattern
that keeps the smallest cells out of synthesis. They are now free for the
layout steps, where one delay cell replaces a string of buffers on a hold
path. Synthesis still does not use them.

3 Figures
=========

The routed figures of the three settings are shown in the following table.

================================== ============ ============ ==============
Figure                             RVT flops    LVT flops    LVT flops,
                                                             delay cells
================================== ============ ============ ==============
hold buffers, clock tree step      1,486        2,794        1,520
hold buffers, route step           not read     680          966
cells                              32,273       33,475       32,365
cell area (um2)                    4,957        5,068        4,942
utilization (%)                    65.7         66.5         65.6
worst setup slack at SS (ns)       0.042        0.027        0.017
worst hold slack at FF (ns)        0.007        0.009        0.009
insertion at SS (ps)               218 to 227   212 to 221   208 to 216
static drop, VDD (%)               0.76         0.74         0.60
router faults                      0            0            0
================================== ============ ============ ==============

4 Not checked
=============

The slacks rest on wires estimated from global routes. The three runs differ
by the RTL changes that landed between them as well, so the setup figures
move by more than the settings alone explain.
