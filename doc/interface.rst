..
   ---------------------------------------------------------------------------
   interface.rst
   Ports, protocols and registers of cgt_cluster
   ---------------------------------------------------------------------------

===============================
jayapura-cgt cluster: interface
===============================

1 Ports
=======

cgt_cluster has the ports below. Every port except the clocks and resets is
synchronous to the clock named in the table, sampled and driven at its rising
edge. Budgets are the external delays that the specification gives, counted
from the mean clock arrival at the cluster's port registers.

============================ ===== ===== ======== ======= =====================================
Port                         Dir   Width Clock    Budget  Function
============================ ===== ===== ======== ======= =====================================
clk                          in    1     ..       ..      core clock, 850 MHz
rst_n                        in    1     async    ..      core reset, active low
reg_clk                      in    1     ..       ..      register port clock, 100 MHz
reg_rst_n                    in    1     async    ..      register port reset, active low
reg_req                      in    1     reg_clk  4 ns    access request
reg_we                       in    1     reg_clk  4 ns    1 write, 0 read
reg_addr                     in    16    reg_clk  4 ns    byte address
reg_wdata                    in    32    reg_clk  4 ns    write data
reg_ack                      out   1     reg_clk  4 ns    access done
reg_rdata                    out   32    reg_clk  4 ns    read data, valid with reg_ack
reg_irq                      out   1     reg_clk  4 ns    STATUS.DONE and CTRL.IRQ_ENABLE
noc_in_valid                 in    1     clk      530 ps  load beat offered
noc_in_ready                 out   1     clk      530 ps  load beat accepted
noc_in_data                  in    256   clk      530 ps  four 64-bit lanes
noc_out_valid                out   1     clk      530 ps  unload beat offered
noc_out_ready                in    1     clk      530 ps  unload beat accepted
noc_out_data                 out   256   clk      530 ps  four 64-bit lanes
halo_w_tx_up                 out   1     clk      640 ps  core out of reset, link not a boundary
halo_w_tx_valid              out   1     clk      640 ps  flit sent west
halo_w_tx_row                out   1     clk      640 ps  tile row of the flit (0 south)
halo_w_tx_data               out   64    clk      640 ps  two points
halo_w_tx_credit             in    1     clk      640 ps  one flit credit from the west
halo_w_rx_up                 in    1     clk      640 ps  west partner is out of reset
halo_w_rx_valid              in    1     clk      640 ps  flit received from the west
halo_w_rx_row                in    1     clk      640 ps  tile row of the flit
halo_w_rx_data               in    64    clk      640 ps  two points
halo_w_rx_credit             out   1     clk      640 ps  one flit credit to the west
halo_e_*                     ..    ..    clk      640 ps  east link, as halo_w_*
red_tx_valid                 out   1     clk      590 ps  cluster sums sent
red_tx_data                  out   64    clk      590 ps  D (63:32) and G (31:0)
red_rx_valid                 in    1     clk      590 ps  global sums received
red_rx_data                  in    64    clk      590 ps  D (63:32) and G (31:0)
scan_en                      in    1     ..       ..      scan shift enable
scan_mode                    in    1     ..       ..      scan test mode
scan_in                      in    19    ..       ..      chain inputs
scan_out                     out   19    ..       ..      chain outputs
============================ ===== ===== ======== ======= =====================================

Scan chains 0 to 15 run through the tiles (chain 2 t + m is chain m of tile
t), chains 16 and 17 through the top's clk flops and chain 18 through its
reg_clk flops. scan_en and scan_mode are held low in the functional mode.

2 Register port
===============

2.1 Protocol
------------

The register port uses a four-phase handshake on reg_clk. The host raises
reg_req with reg_we, reg_addr and reg_wdata stable. The cluster performs the
access in the core domain and raises reg_ack, with reg_rdata valid for a
read. The host then lowers reg_req, and the cluster lowers reg_ack. The host
may raise reg_req again in the cycle after it sees reg_ack low. Address bits
1:0 are ignored.

An access takes four or five reg_clk cycles from reg_req to reg_ack outside
a reset of either domain, because it crosses to clk and back through two-flop
synchronisers.

2.2 Registers
-------------

The registers are listed in the following table. Unlisted addresses read as
0 and ignore writes, and are acknowledged like the others. Bits that a
register does not list read as 0 and ignore writes, and writes to read-only
registers have no effect. RW1C bits are cleared by writing 1.

====== =============== ====== ============ ===================================
Offset Name            Access Reset        Function
====== =============== ====== ============ ===================================
0x00   ID              RO     0x43475401   identifies the cluster
0x04   CTRL            RW     0x0000000E   solve and link configuration
0x08   CMD             WO     ..           START, LOAD, UNLOAD; reads 0
0x0C   STATUS          RO/W1C 0x00000000   state and outcome of the last solve
0x10   TOL             RW     0x00000000   binary32 stop tolerance on g
0x14   MAX_ITER        RW     0x00000010   ITERATE sweeps at most (15:0)
0x18   ITER            RO     0x00000000   ITERATE sweeps run in the last solve
0x1C   XFER            RW     0x00000000   transfer set-up
0x20   RESULT_G        RO     0x00000000   last global g received
0x24   RESULT_D        RO     0x00000000   last global d received
0x28   ALPHA           RO     0x00000000   last a computed
0x2C   BETA            RO     0x00000000   last b computed
0x30   PERF_SWEEP      RO     0x00000000   worst sweep time of the last solve
0x34   PERF_REDUCTION  RO     0x00000000   worst reduction time of the last solve
0x38   PERF_ITERATION  RO     0x00000000   worst iteration time of the last solve
====== =============== ====== ============ ===================================

The CTRL fields are shown in the following table.

==== ============= =========================================================
Bit  Name          Function
==== ============= =========================================================
0    X0_ZERO       x0 is zero: HALO on r and no RESIDUAL
1    LOOPBACK      the collector's sums feed the scalar unit; red_rx unused
2    WEST_BOUNDARY the west link is a boundary
3    EAST_BOUNDARY the east link is a boundary
4    IRQ_ENABLE    reg_irq follows STATUS.DONE
==== ============= =========================================================

The CMD fields are shown in the following table. A write may set several.

==== ======== ===========================================================
Bit  Name     Function
==== ======== ===========================================================
0    START    run a solve
1    LOAD     load COUNT words from the NoC into the XFER plane and row
2    UNLOAD   unload COUNT words of the XFER plane and row to the NoC
==== ======== ===========================================================

The STATUS fields are shown in the following table. START clears bits 8 to
13 when the solve begins.

==== ============= ====== ==================================================
Bit  Name          Access Function
==== ============= ====== ==================================================
0    BUSY          RO     a solve is running, drain included
1    XFER_BUSY     RO     a load or unload is in progress
2    START_PENDING RO     a start waits for the transfer to finish
3    WEST_UP       RO     halo_w_rx_up as sampled, also on a boundary link
4    EAST_UP       RO     halo_e_rx_up as sampled, also on a boundary link
8    DONE          RW1C   the last solve has ended
9    CONVERGED     RW1C   it ended with g at or below TOL
10   LIMIT         RW1C   it ended at MAX_ITER
11   BREAKDOWN     RW1C   it ended on a non-finite a or b
12   LINK_LOST     RW1C   a link was down at the start of the solve or at
                          any time up to its last decision point
13   NONFINITE     RW1C   a non-finite result occurred in the solve
14   CMD_ERROR     RW1C   a command was refused
==== ============= ====== ==================================================

The XFER fields are shown in the following table.

====== ========= ======================================================
Bits   Name      Function
====== ========= ======================================================
2:0    PLANE     0 x, 1 r, 2 p, 3 w, 4 s, 5 z; 6 and 7 refuse the command
4      ROW       tile row, 0 south (tiles 0 to 3), 1 north (tiles 4 to 7)
15:8   FIRST     first word
23:16  COUNT     words less one (0 to 255 give 1 to 256 words)
====== ========= ======================================================

RESULT_G and RESULT_D are written with every pair of global sums received
(the collector's sums in LOOPBACK), before the stop decision. ALPHA and BETA
are written only when a and b are computed, which is when a decision passes
the converged and limit tests, non-finite values of a breakdown included.
They keep their values otherwise, across solves and through START. ITER is 0
after a breakdown at the first decision and after a start with a link down.

ITER and the three PERF registers are 16 bits wide and read with bits 31:16
at 0. The PERF registers saturate at 65,535 and are cleared by START. They
count clk cycles. PERF_SWEEP is the worst over the
tiles and the ITERATE sweeps of the last solve, from a tile's first update
issue of a sweep to its last issue plus one issue interval. PERF_REDUCTION
is the worst time from the last tile's partial-sum register to the last
scalar register of the same sweep. PERF_ITERATION is the worst time from
the first update issue of one ITERATE sweep to the first of the next.

3 NoC port
==========

A load or unload is set up in XFER and started by CMD. Lane c of a beat
(noc_in_data or noc_out_data bits 64 c + 63 to 64 c) is word FIRST + k
(modulo 256) of the selected plane of the tile in column c of the selected
row, for beat k. A word holds two points, the even point in bits 31:0.

During a load, noc_in_ready is high until COUNT + 1 beats have been
accepted. A transfer ends at the edge that accepts its last beat or word. During an unload, noc_out_valid rises when the first word is
ready, and each word stays on noc_out_data until noc_out_ready accepts it.
noc_out_valid may fall between words while the cluster reads ahead, but
never while a word waits. With noc_out_ready held high an unload gives four
words every seven cycles (256 words in about 445 cycles). At every other time noc_in_ready and noc_out_valid
are low, and a beat offered on noc_in is left waiting.

4 Cluster halo links
====================

4.1 Flits
---------

The west and east links are alike. A flit carries two points of the edge
column of one tile: the west link sends column 0 of tiles 0 and 4, the east
link column 15 of tiles 3 and 7. halo_*_tx_row names the tile row (0 for the
south tile, 1 for the north tile), and the flit holds local rows 2 m (bits
31:0) and 2 m + 1 (bits 63:32). A sweep sends 16 flits for each tile row on
each link that is not a boundary. A received flit goes to the tile of the
named row at the same edge, and its points fill that tile's ring in order.

4.2 Credits and levels
----------------------

A sender may have at most as many flits outstanding as it holds credits. Its
credit counter starts at zero, gains one for each cycle with
halo_*_tx_credit high, and loses one for each flit sent. The receiver grants
4 credits, one a cycle, once it sees the partner's up level high, and then
returns one credit for each flit that leaves its link buffer.

halo_*_tx_up is high while the core is out of reset. While the partner's
level (halo_*_rx_up) is low, a link clears its credit counter and its link
buffers, the edge tiles' rings on that side are emptied, and no credit is
granted. A running solve then ends with STATUS.LINK_LOST at its next decision point:
the end of a HALO or RESIDUAL sweep, or the decision of an INIT or ITERATE
sweep, whose outcome LINK_LOST replaces. A partner lost after the last
decision leaves the outcome as decided.

A link set as a boundary by CTRL sends no flits, grants no credits, ignores
what it receives and drives its up level low, so that the partner clears its
own side of the link. Both ends of a link must therefore be boundaries, or
neither.

5 Reduction link
================

After each INIT and ITERATE sweep the cluster sends its sums (G, D) as one
pulse of red_tx_valid. With CTRL.LOOPBACK clear it then waits for one pulse
of red_rx_valid with the global sums. A reply is awaited from the cycle in
which red_tx_valid is high. A pulse of red_rx_valid while no reply is
awaited is ignored.

6 Resets
========

What a reset of one domain does at the ports is shown in the following
table. The first rising edge of the domain's clock after the pin falls
captures it, the second asserts the synchronised reset, and the handshake
outputs are low after the third. No transfer completes from the fourth edge
on, where the logic behind them is reset. Beats that a load accepts from the
first edge after rst_n falls may be lost with the aborted load. The outputs
stay low until the third edge after the pin rises.

============== =============================== ===========================
Port           While rst_n is asserted         While reg_rst_n is asserted
============== =============================== ===========================
noc_in_ready   low                             unchanged
noc_out_valid  low                             unchanged
halo tx_up     low                             unchanged
halo tx_valid  low                             unchanged
halo rx_credit low; no credit is granted       unchanged
red_tx_valid   low                             unchanged
reg_ack        low, but for the case below     low; reg_req is ignored
reg_irq        low                             low
============== =============================== ===========================

A core reset aborts a running solve and a transfer in progress, and returns
every register of the core to its reset value. A register access that is in
flight during a core reset completes after the core leaves reset, and is
then carried out on the reset registers. The exception is an access that the
core carried out up to the third clk edge after rst_n falls, whose
acknowledge is already on its way: reg_ack can rise for it up to the fourth
reg_clk edge after the pin falls, also where the pin has risen again by
then, and stays high until reg_req falls. Such an access was carried out
before the reset, which returned the registers it wrote to their reset
values. Each access is acknowledged once. A register port reset drops the
access in flight. The core finishes that access if it has seen it, and its
acknowledge is discarded.

The first cycle after each reset ends is an ordinary cycle: a register
request raised in the first reg_clk cycle after reg_rst_n is released is
served, and a beat offered on noc_in in the first clk cycle after rst_n is
released waits, as at any time with no load in progress.

7 Requests that meet
====================

The outcome where two requests meet on one register or resource is shown in
the following table.

=============================================== ==============================================
Case                                            Outcome
=============================================== ==============================================
CTRL, TOL or MAX_ITER written during a solve    register changes; the solve keeps the values
                                                captured at its start
XFER written during a transfer                  register changes; the transfer keeps its own
START during a solve                            refused, CMD_ERROR
START during a load or unload                   held (START_PENDING) until the last beat is
                                                accepted, then the solve starts
START with LOAD or UNLOAD in one write          the transfer runs first, then the solve
LOAD or UNLOAD during a solve or transfer       refused, CMD_ERROR
LOAD and UNLOAD in one write                    both refused, CMD_ERROR; a START in the same
                                                write is judged alone
START while a start is pending                  refused, CMD_ERROR
LOAD or UNLOAD with PLANE 6 or 7                refused, CMD_ERROR; a START in the same
                                                write is judged alone
load beat offered during a solve                not accepted (noc_in_ready low)
credit and flit in the same cycle on a link     both take effect; the counter is unchanged
flits of both edge tiles ready in one cycle     one is sent, the other next, in turn
                                                (south first after a north flit and the
                                                reverse)
START with a link down that is not a boundary   no sweep runs; DONE and LINK_LOST
STATUS bit written 1 while it is being set      set wins
register access in the first cycle after reset  served as usual
=============================================== ==============================================

8 Tile partition
================

The tile (cgt_tile) is delivered to chip integration as a hard macro. Its
ports and protocols are given in the specification (section 4.5, Tile
ports). Every cycle count of the tile's ports is given here.

Edge n is the rising edge of clk that samples the input named in the first
column. The output is captured by an outside flop at the edge given in the
last column. The rows to ctrl_sweep_done, psum_valid and ctrl_sweep_cycles
hold at FMA_PIPES = 3, and every other row at every FMA_PIPES, with every
halo point on time and every send credited. The cycle relations are shown
in the following table.

============================================= ============================ ===========
Input at edge n                               Output or effect             Edge
============================================= ============================ ===========
plane read (plane_valid, plane_we low)        plane_rvalid, plane_rdata    n + 4
plane write                                   a read sampled at this edge  n + 1
                                              returns the word
ctrl_start, taken                             ctrl_busy high,              n + 3
                                              ctrl_drained low
ctrl_start of HALO, taken                     ctrl_nonfinite low           n + 3
ctrl_start, taken                             last plane access taken      n + 1
ctrl_start of HALO                            ctrl_sweep_done, ctrl_busy   n + 1,828
                                              low, ctrl_drained high
ctrl_start of RESIDUAL                        as for HALO                  n + 1,844
ctrl_start of INIT                            psum_valid                   n + 1,849
ctrl_start of INIT                            as for HALO                  n + 1,851
ctrl_start of ITERATE, scalars by n + 29      ctrl_sweep_cycles updated    n + 1,818
ctrl_start of ITERATE, scalars by n + 29      psum_valid                   n + 1,849
ctrl_start of ITERATE, scalars by n + 29      as for HALO                  n + 1,851
scalar_valid after n + 29 of its ITERATE      ctrl_sweep_cycles updated    n + 1,789
start
scalar_valid after n + 29 of its ITERATE      psum_valid                   n + 1,820
start
scalar_valid after n + 29 of its ITERATE      as for HALO                  n + 1,822
start
ctrl_sweep_done first seen at edge n          first ctrl_start taken       n - 2
ctrl_sweep_done first seen at edge n          first plane access taken     n - 1
ctrl_stop                                     ctrl_busy high,              n + 3
                                              ctrl_drained low
ctrl_stop, no owed point still on its way     ctrl_busy low,               n + 35
                                              ctrl_drained high
rst_n low                                     handshake and status         n + 1
                                              outputs low
rst_n high, first such edge                   plane access, ctrl_start,    n
                                              scalar_valid taken
rst_n high, first such edge                   first halo point and         n + 1
                                              tx_credit taken
rst_n high, first such edge                   ctrl_drained high            n + 2
rst_n high, first such edge                   first and second rx_credit   n + 11,
                                              of each side that is on      n + 12
halo rx point, two credits held back          next rx_credit               n + 3
halo tx_credit, a point waiting               tx_valid                     n + 2
ctrl_start of HALO, sides credited            first tx_valid               n + 19
============================================= ============================ ===========

A ctrl_start sampled while the tile is busy is ignored, so the rows for a
taken start count from the start that was taken. The drain time is the
least one, and a drain waits for every owed point that is still on its way.
