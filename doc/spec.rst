..
   ---------------------------------------------------------------------------
   spec.rst
   Specification of the jayapura-cgt cluster
   ---------------------------------------------------------------------------

=====================================
jayapura-cgt cluster: specification
=====================================

1 Design
========

The jayapura-cgt cluster solves A x = b on a 64 x 64 part of a structured
grid with pipelined conjugate gradients. A is the five-point Laplacian with
unit coefficients::

   (A u)(i, j) = 4 u(i, j) - u(i-1, j) - u(i+1, j) - u(i, j-1) - u(i, j+1)

The grid spacing is folded into b by the host. The chip chains 32 clusters
from west to east, so a cluster exchanges halo points with its west and east
neighbours only. Its north and south edges are the domain boundary, where u
is 0.

The cluster (cgt_cluster) contains eight hardened tiles (cgt_tile, instances
u_tile_0 to u_tile_7) and a central spine with the shared units. Each tile
owns 16 x 32 points, keeps six vector planes in six single-port SRAMs and
runs one sweep over all its points per iteration. The spine holds the NoC
load and unload port, the partial-sum collector, the scalar unit, the
sequencer, the register port and the two cluster halo links. The core runs
at 850 MHz (clk, 1.176 ns). The register port runs on reg_clk at 100 MHz,
asynchronous to clk.

The ports and registers are given in the interface specification (Cluster
interface). This document gives the function, the arithmetic, the
micro-architecture and the physical plan.

2 Algorithm
===========

2.1 Iteration
-------------

The solver uses the pipelined CG recurrences of Ghysels and Vanroose. Every
iteration is one sweep over all points of every tile. A sweep applies the
operations below to each point, in this order of dependence. Primes mark the
values written back by the sweep. The scalars a (alpha) and b (beta) of a
sweep are computed from the two global dot products accumulated by the sweep
before it.

The operations of one point in an ITERATE sweep are listed in the following
table.

==== =============================== =============
Step Operation                       Unit
==== =============================== =============
1    q = A w (old w, halo at edges)  stencil adder
2    z' = fma(b, z, q)               FMA
3    s' = fma(b, s, w)               FMA
4    p' = fma(b, p, r)               FMA
5    x' = fma(a, p', x)              FMA
6    r' = fma(-a, s', r)             FMA
7    w' = fma(-a, z', w)             FMA
8    g_l = fma(r', r', g_l)          FMA
9    d_l = fma(w', r', d_l)          FMA
==== =============================== =============

Steps 2 to 9 are eight FMA operations a point. With FMA_PIPES = 3 a word of
two points issues every 7 cycles, so the 256 words of a tile take 1,792
cycles. The stencil always reads the values of w from before the sweep,
including those of the neighbouring points that the sweep has already
updated.

2.2 Sweep kinds
---------------

The same sweep engine runs every phase of a solve. Each kind reads one plane
through the stencil, writes some planes and sends the boundary of one plane
to the neighbours, as the following table shows.

============ ============= =================================== =============== =========
Kind         Stencil input Writes                              Sends boundary  Sums
============ ============= =================================== =============== =========
HALO         none          nothing                             x or r (old)    no
RESIDUAL     x             r' = fma(q, -1.0, r)                r' (new)        no
INIT         r             w' = q, p' = s' = z' = +0           w' (new)        g_0, d_0
ITERATE      w             steps 2 to 9                        w' (new)        g, d
============ ============= =================================== =============== =========

In INIT the sums are g_l = fma(r, r, g_l) and d_l = fma(w', r, d_l), with r
unchanged. A solve runs the kinds in this order:

1. HALO on x, then RESIDUAL, when CTRL.X0_ZERO is 0 (general x0, r loaded
   with b).
2. HALO on r, when CTRL.X0_ZERO is 1 (x0 = 0, r loaded with b). RESIDUAL
   is skipped, so x keeps whatever was loaded and r is taken as its
   residual.
3. INIT.
4. ITERATE, until a stop.

Each sweep reads, at its edges, the boundary points that the neighbours sent
in the sweep before it. HALO reads no halo points.

2.3 Scalars and stop rules
--------------------------

The global sums g_i and d_i of sweep i (INIT is sweep 0) are the sums over
all clusters. The scalar unit computes the scalars of the next ITERATE
sweep::

   i = 0:   b_0 = +0                      a_0 = g_0 / d_0
   i > 0:   b_i = g_i / g_(i-1)           a_i = g_i / (d_i - b_i g_i / a_(i-1))

The exact operation sequence is given in section 3.5. After the sums of a
sweep arrive, the sequencer decides in this order:

1. Converged: g_i is not NaN and g_i <= TOL (binary32 comparison, with -0
   equal to +0). The solve stops with STATUS.CONVERGED.
2. Limit: the number of ITERATE sweeps run in this solve equals MAX_ITER.
   The solve stops with STATUS.LIMIT.
3. Breakdown: a_i or b_i is infinite or NaN. The scalars are never
   broadcast. The solve stops with STATUS.BREAKDOWN, and x keeps the last
   finite iterate.
4. Otherwise a_i and b_i are broadcast and the next ITERATE sweep updates.

The limit test compares the ITERATE sweeps run in this solve with
MAX_ITER[15:0], so MAX_ITER = 0 stops after INIT. TOL is compared as stored,
and a NaN TOL never converges. x is current at every stop, because step 5
runs in the same sweep as step 6. Every cluster of the chip reads the same
global sums, so every cluster stops after the same sweep.

In binary32 the recursive g drifts from the true residual of x. On the
workload problem sqrt(g_i / g_0) levels off near 1e-3 after about 100
iterations while the true relative residual of x grows again, so a TOL far
below 1e-6 g_0 may never be reached. A host that needs more accuracy
restarts the solve (reload r with b, X0_ZERO clear), which takes the true
residual down by about a factor of 50 for each restart on that problem.

3 Arithmetic
============

3.1 Number format
-----------------

All arithmetic is IEEE 754 binary32 with the following rules.

- Each FMA computes round(a b + c) from the exact value with one rounding,
  to nearest with ties to even. Each add computes round(a + b).
- A subnormal input is taken as a zero of its sign.
- The exact result is rounded to a 24-bit significand with unbounded
  exponent. A rounded magnitude below 2^-126 gives a zero with the sign of
  the exact value. A rounded magnitude of 2^128 or more gives an infinity.
- An exact zero sum takes the sign of IEEE 754 round to nearest: x + (-x)
  is +0 and (-0) + (-0) is -0. The zero product of an FMA has the sign of
  a xor b.
- Any NaN input, inf x 0 and inf - inf give the canonical quiet NaN
  0x7fc00000.
- mul(a, b) is fma(a, b, -0.0), which equals round(a b) for every input.
  neg(a) flips the sign bit only.

Every result that is an infinity or a NaN, in the tiles, the collector or
the scalar unit, sets a sticky status bit (STATUS.NONFINITE). Such a result
does not stop the solve by itself. The scalar sequence gives one exactly
when a or b is non-finite, so a breakdown always sets NONFINITE.

3.2 Stencil
-----------

Let c be the point, u and v its neighbours one row nearer the spine and one
row nearer the far edge, and e and o its west and east neighbours. The
stencil computes::

   t1 = add(u, v)
   t2 = add(e, o)
   t3 = add(t1, t2)
   q  = add(4c, neg(t3))

4c is c with its exponent raised by 2, which is exact for finite c below
2^126 and infinite above. A subnormal c is flushed first, so its 4c is a
zero of its sign. A neighbour beyond a boundary is +0.

3.3 Tile partial sums
---------------------

A tile accumulates each sum in two lanes. Point n (n = 16 k + j for local
row k and column j, in sweep order) adds into lane n mod 2, in increasing n.
Both lanes start at +0. At the end of the sweep the partial sums are::

   g_part = add(g_0, g_1)
   d_part = add(d_0, d_1)

3.4 Collector
-------------

The collector adds the partial sums of tiles 0 to 7 in a fixed tree, the
same for g and d::

   G = add(add(add(g0, g1), add(g2, g3)), add(add(g4, g5), add(g6, g7)))

3.5 Scalar unit
---------------

The scalar unit has one FMA. A division n / x is computed from a
reciprocal y of x::

   recip(x):  y = seed(x)
              e = fma(neg(x), y, 1.0);  y = fma(y, e, y)      (first step)
              e = fma(neg(x), y, 1.0);  y = fma(y, e, y)      (second step)
   div(n, y, x):
              q0 = mul(n, y)
              rm = fma(neg(x), q0, n)
              q  = fma(rm, y, q0)

seed(x) is built from the sign s, biased exponent E and fraction f of x.
With k the top 7 bits of f, the seed has the sign s, the biased exponent
253 - E and the fraction T[k] << 15, where::

   T[k] = round_half_even(256 (2 / (1 + (k + 0.5) / 128) - 1))

T[0] is 254 and T[127] is 1. A zero or subnormal x gives an infinite seed, an
infinite x a zero seed, each with the sign of x, and a NaN x the canonical
NaN. E of 253 or 254 gives a zero seed of sign s. The two steps always run, and a
special seed flows through their FMAs by the rules of section 3.1 (the
reciprocal of a zero is therefore the canonical NaN, because the first step
multiplies 0 by infinity). Every such case ends in a breakdown.

The scalars of sweep i are then computed in this sequence::

   i = 0:   b   = +0
            a   = div(g_0, recip(d_0), d_0)
   i > 0:   b   = div(g_i, recip(g_(i-1)), g_(i-1))
            t   = div(mul(b, g_i), recip(a_(i-1)), a_(i-1))
            den = add(d_i, neg(t))
            a   = div(g_i, recip(den), den)

The reciprocals of g_(i-1) and a_(i-1) can be formed during the sweep, so
only recip(den) lies on the critical path. Each add of this section is
fma(x, 1.0, y). The TOL comparison of section 2.3 is the IEEE 754
less-or-equal on values, with the TOL captured at the start of the solve.

4 Tile
======

4.1 Geometry and planes
-----------------------

Tile t (0 to 7) stands in row t / 4 (0 south, 1 north) and column t mod 4
(0 west to 3 east). Each tile sweeps from local row 0, at its spine edge, to
row 31, at its far edge, and in each row from local column 0 (west) to 15
(east). Global cluster coordinates follow from the table below, with X from
west and Y from south.

========= ================= =================
Tile row  X                 Y
========= ================= =================
0 (south) 16 (t mod 4) + j  31 - k
1 (north) 16 (t mod 4) + j  32 + k
========= ================= =================

The planes x, r, p, w, s and z stand in plane SRAMs 0 to 5. Word a of a plane
holds the points 2a (bits 31:0) and 2a + 1 (bits 63:32) in sweep order, so
word 8 k + j / 2 holds row k. A sweep reads and writes each plane word once,
which leaves the single port idle six cycles in eight.

4.2 Sweep engine
----------------

cgt_sweep_ctrl issues one word of two points every word period (7 cycles at
the chosen FMA_PIPES = 3). A read front runs ahead of the updates. It reads
the stencil plane one row ahead into the line buffer (cgt_line_buffer),
which holds the old values of the two rows around the current row and the
incoming row, and reads the other planes for the point pair being updated.
The stencil (cgt_stencil) forms q with four adds a point, on two pipelined
adders at three pipes, one for each point of a word. The FMA pipes
(cgt_fma, latency 6) run the eight operations of each point on a fixed slot
schedule, and cgt_dot keeps the two lanes of each sum and the partial-sum
register.

A sweep of kind ITERATE starts its read front at ctrl_start and holds its
first update until the scalar registers have been loaded (scalar_valid). The
front of the next sweep therefore runs during the scalar gap, and the first
update issues within two cycles of the scalar registers being written. A
ctrl_stop ends a front that waits for scalars.

The sweep engine issues a word (two points) every 16, 8 or 7 cycles at
FMA_PIPES 1, 2 or 3. Three pipes cannot reach a word every 6 cycles, because
the two points of a lane that follow each other are one word apart and a
dependent FMA operation issues 7 cycles after the one it depends on. The
sweep time is measured from the first word's issue to the last word's issue
plus one word period. It is 4,096, 2,048 and 1,792 cycles at FMA_PIPES 1, 2
and 3 when no halo point is late.

The front reads the stencil plane (w for ITERATE, x for RESIDUAL, r for
INIT, the sent plane for HALO) one row ahead. The other planes are read once
a word while the word before it is updated. A word enters the update only
when its sends have room, so a send never stalls the FMA pipes. A stop
during a front abandons the sweep and writes nothing, and a stop during the
updates lets the words already issued finish. An abandoned sweep gives no
ctrl_sweep_done and no psum_valid.

4.3 Halo rings and credits
--------------------------

The halo SRAM (fakeregfile_64x64, two points a word, written one point at a
time under the write mask) holds four rings. Each ring holds 8 points more
than one sweep sends to it, so a sender can run up to 8 points ahead of its
receiver. The ring sizes are shown in the following table.

======= ================= ============= ======= ==========
Ring    Sent by           Points/sweep  Points  Words
======= ================= ============= ======= ==========
west    west neighbour    32            40      0 to 19
east    east neighbour    32            40      20 to 39
spine   spine neighbour   16            24      40 to 51
far     far neighbour     16            24      52 to 63
======= ================= ============= ======= ==========

A tile sends the new values of its column 0 on the west port, column 15 on
the east port, row 0 on the spine port and row 31 on the far port, each in
sweep order. The receiver keeps each ring in arrival order and the stencil
takes the points in the same order.

Each link between two tile ports is credit based. A sender holds a credit
counter that starts at zero, sends a point only with a credit, and takes one
credit for each pulse of its tx_credit input. After reset each receiver
grants credits one a cycle up to its ring size, starting 9 cycles after
its reset is released, and then returns one credit for each point that the
stencil has taken from the ring or that a drain has discarded. The four
rings share the SRAM's one write port, so a receiver holds back a grant
while two points that it granted have not yet been written to its ring,
and with no point arriving it grants only two. A point can be read in the cycle after its write lands.

A port whose bit in ctrl_boundary is set is a boundary. It reads +0 for
every point, drops what it would send, grants no credits and needs none. The
far ports of this cluster are always boundaries.

4.4 End of a solve
------------------

When a solve stops, the last sweep's boundary points are still on their way
to the neighbours. Each ring therefore discards exactly the points still owed
by the sweep before the stop: 32 or 16, less those that the read front of the
aborted sweep has already taken, and 0 on a boundary. It returns their
credits as usual. Points beyond that count belong to the next solve and are
kept. A tile reports ctrl_drained when every owed point has been discarded
and every point it had to send has left its ports. The sequencer reports
done only when every tile is drained and both cluster links have sent their
last flit.

The owed count of a ring is the points one sweep sends to it less those
that a front stopped by ctrl_stop has taken, and it is zero when no sweep
has ended since the previous drain. A read front that waits for its scalars
admits at most five words and fetches the halo points of one more, so it
takes at most 12 points from a spine or far ring and one from a west or east
ring, and never a whole sweep's points. A stop cancels every halo take that
the front has asked for but not made. Those points count as owed and are
discarded by the drain, and no point is taken from a ring between the stop
and the first halo fetch of the next sweep that reads halo points.

When a cluster link reports its partner down (section 6.3), the edge tiles'
rings on that side are emptied, their send credits on that side are cleared
and their owed count on that side is zero. A side whose link was down at any
time during a solve reads +0 and drops its sends until the solve is drained,
even if the partner comes back, because the partner will not resend what it
lost. Points that arrive on that side meanwhile are kept for the next
solve.

4.5 Tile ports
--------------

Every tile port except clk, rst_n and scan_en is registered at the tile edge:
inputs are captured by a flop at the port and outputs come from a flop. The
ports are listed in the following table.

=================== ===== ====== ============================================
Port                Dir   Width  Function
=================== ===== ====== ============================================
clk                 in    1      core clock
rst_n               in    1      synchronous reset from the top's synchroniser
scan_en             in    1      scan shift enable, clock gate test enable
scan_in             in    2      scan chain inputs
scan_out            out   2      scan chain outputs
plane_valid         in    1      one plane access (outside a solve)
plane_we            in    1      1 write, 0 read
plane_sel           in    3      plane 0 to 5 (x, r, p, w, s, z)
plane_addr          in    8      word address
plane_wdata         in    64     write data, two points
plane_rvalid        out   1      read data valid
plane_rdata         out   64     read data
ctrl_start          in    1      pulse: start a sweep of ctrl_kind
ctrl_kind           in    2      0 HALO, 1 RESIDUAL, 2 INIT, 3 ITERATE
ctrl_halo_plane     in    1      HALO sends 0 x, 1 r
ctrl_stop           in    1      pulse: end the solve and drain the rings
ctrl_boundary       in    4      boundary bits: west, east, spine, far
ctrl_link_down      in    2      west, east cluster link down
ctrl_busy           out   1      a sweep or drain is in progress
ctrl_sweep_done     out   1      pulse: last result of the sweep written
ctrl_drained        out   1      no owed points, nothing left to send
ctrl_nonfinite      out   1      sticky non-finite result since ctrl_start of
                                 a HALO sweep
ctrl_sweep_cycles   out   16     sweep time of the last ITERATE sweep
scalar_valid        in    1      pulse: load the scalar registers
scalar_alpha        in    32     a of the next ITERATE sweep
scalar_beta         in    32     b of the next ITERATE sweep
psum_valid          out   1      pulse: partial sums of an INIT or ITERATE
psum_g              out   32     g_part
psum_d              out   32     d_part
halo_P_tx_valid     out   1      point sent (P is west, east, spine or far)
halo_P_tx_data      out   32     the point
halo_P_tx_credit    in    1      one credit returned by the receiver
halo_P_rx_valid     in    1      point received
halo_P_rx_data      in    32     the point
halo_P_rx_credit    out   1      one credit granted to the sender
=================== ===== ====== ============================================

The top drives ctrl_start, ctrl_kind and ctrl_halo_plane to all tiles in the
same cycle, and ctrl_stop likewise. Each tile output ends at the top on a
flop before any logic: a status or read data stage in the column's part of
the spine, a psum stage, another tile's port flop or an input flop of a
cluster link. Only scan_out runs straight to the cluster's scan_out.

Every port is sampled and driven at the rising edge of clk. Edge n is the
edge that samples an input. An output given at edge n + k is captured by an
outside flop at edge n + k, so it changed just after edge n + k - 1. The
cycle counts of the tile's ports are given in the interface specification
(Tile partition). The protocols are given below.

4.5.1 Plane load and unload
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A plane access is one cycle with plane_valid high. plane_we, plane_sel,
plane_addr and plane_wdata are sampled in the same cycle. A write stores
plane_wdata in word plane_addr of plane plane_sel, and a read sampled in the
next cycle already returns it. A read returns the word on plane_rdata with a
one-cycle pulse of plane_rvalid, at the fixed read latency. plane_rdata
holds the word until the next read returns. Accesses can follow each other
in every cycle, in any mix of reads and writes, and reads return in order.
There is no back-pressure.

The planes belong to the sweep engine from the cycle after a start is taken
until the sweep or drain ends. An access sampled in that time is dropped.
A dropped read gives no plane_rvalid, and a dropped write changes nothing.
An access with plane_sel 6 or 7 is dropped in the same way at any time. The
exact edges at which accesses are taken around a start and the end of a
sweep are given in the interface specification (Tile partition).

4.5.2 Sweep start and status
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sweep is started by a one-cycle pulse of ctrl_start. ctrl_kind and
ctrl_halo_plane are sampled with it and are ignored at other times. A start
is taken when no sweep or drain is in progress, and a start sampled while
one is in progress is ignored without any sign at the ports. ctrl_busy rises
after a start that is taken and stays high until the sweep ends or, after a
stop, until the drain ends.

A sweep that ends normally gives a one-cycle pulse of ctrl_sweep_done, and
ctrl_busy falls in the same cycle. The last two points that the sweep sends
on a side may then still wait in the side's send queue for their credits.
ctrl_drained rises with ctrl_sweep_done, or two cycles after the sweep's
last point has left (the edge that captures its tx_valid) if that is later.
The sweep times from the start to ctrl_sweep_done hold when every halo point
that the sweep reads has arrived in time and every send finds a credit. A
late halo point, or a missing credit for any but the last two points of a
side, stalls the sweep and adds to its time, and nothing is lost.

The status outputs are listed in the following table.

================== ==========================================================
Output             Behaviour
================== ==========================================================
ctrl_busy          high from a taken start, or a stop, until the sweep or
                   drain ends
ctrl_sweep_done    one-cycle pulse at the end of a sweep that was not stopped
ctrl_drained       high while ctrl_busy is low, no owed point is left in a
                   ring and no point waits to be sent (section 4.5.2 gives
                   its rise at the end of a sweep)
ctrl_nonfinite     set by an infinite or NaN result of any sweep kind, kept
                   until a HALO start is taken or a reset
ctrl_sweep_cycles  time of the last ITERATE sweep, kept until the next
                   ITERATE sweep has moved its last word into the update
================== ==========================================================

ctrl_nonfinite is not cleared by a RESIDUAL, INIT or ITERATE start or by a
drain, so it covers a whole solve. ctrl_sweep_cycles counts from the first
word that enters the update to the last plus one word period (section 4.2).
It saturates at 65,535. A HALO, RESIDUAL
or INIT sweep, a stopped ITERATE sweep that never moved its last word and a
drain leave it unchanged. It is 0 after reset.

4.5.3 Stop and drain
~~~~~~~~~~~~~~~~~~~~

A one-cycle pulse of ctrl_stop ends the solve at any time, with or without a
sweep in progress. ctrl_busy rises (or stays high) and ctrl_drained falls.
A sweep whose front has not yet moved a word into the update is abandoned.
It writes no plane, sends nothing and gives neither ctrl_sweep_done nor
psum_valid. A sweep stopped after its first update lets the words already in
the update finish, so those words are written to the planes and their
boundary points are sent, and it also gives no ctrl_sweep_done and no
psum_valid.

The drain discards the owed points of each ring (section 4.4) and returns
their credits. It ends when every owed point has arrived and been discarded,
every word in the update is written, every point to be sent has left and a
settling time has passed. ctrl_busy then falls and ctrl_drained rises. The
least drain time, when no owed point is still on its way, is given in the
interface specification (Tile partition). A drain waits without limit for
an owed point that never arrives.

4.5.4 Boundary and link down
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ctrl_boundary and ctrl_link_down are sampled in every cycle. A side is off
while its ctrl_boundary bit is set, or for west and east while its
ctrl_link_down bit is set. An off side empties its ring and its send queue,
clears its send credits, drops points that arrive, grants no credits, reads
+0 for every point and drops what it would send.

ctrl_boundary must be held constant from reset on. A side that is switched
on again behaves as after reset. It grants its first credits after the same
delay as after rst_n, and a side that was off at any time during a solve
stays as described in section 4.4 until the solve is drained. At the tile, a
solve runs from the first ctrl_start taken after reset or a drain until the
drain that ctrl_stop begins, idle time between its sweeps included.

ctrl_link_down is a soft reset of one side. It may rise and fall at any
time. During a solve the side then reads +0 and drops its sends until the
solve is drained, and it is owed nothing. Points that arrive on that side
after it is on again are kept for the next solve.

4.5.5 Scalar load
~~~~~~~~~~~~~~~~~

A one-cycle pulse of scalar_valid loads scalar_alpha and scalar_beta, which
are sampled with it. An ITERATE sweep moves its first word into the update
only when scalars have been loaded since the first update of the ITERATE
sweep before it. The scalars of an ITERATE sweep can therefore be loaded at
any time after the first update of the sweep before, and before, with or
after its start. Scalars loaded late enough after the start delay the sweep
by one cycle for each cycle of lateness, as the interface specification
(Tile partition) gives. An ITERATE sweep without scalars waits until a stop.

The scalar registers take scalar_alpha and scalar_beta at every pulse. A
pulse during an ITERATE sweep after its first update changes a and b for the
FMA operations that issue after it, so a point may take the old values in
some of its operations and the new ones in others. The pulse also counts as
the load of the next ITERATE sweep.
A taken HALO start and the end of a drain discard a load that has not been
used. A pulse during a HALO, RESIDUAL or INIT sweep is kept for the next
ITERATE sweep.

4.5.6 Partial sums
~~~~~~~~~~~~~~~~~~

An INIT or ITERATE sweep that ends normally gives one one-cycle pulse of
psum_valid, with g_part on psum_g and d_part on psum_d (section 3.3). The
pulse comes shortly before ctrl_sweep_done. psum_g and psum_d hold their
values until the next pulse. HALO and RESIDUAL sweeps and stopped sweeps give
no pulse.

4.5.7 Halo ports
~~~~~~~~~~~~~~~~

Each of the four halo ports has a transmit half and a receive half. A point
is one cycle of tx_valid with its value on tx_data, and a credit is one cycle
of credit high. The sender holds a counter of credits, which gains one for
each cycle of halo_P_tx_credit high and loses one for each point sent. The
tile sends a point only when the counter is above zero or a credit is
sampled in the same cycle, so a credit and a point in one cycle leave the
counter unchanged.

Every sweep kind sends the boundary of its plane (section 2.2) on each side
that is on. The points and their order are given in the following table,
with k the local row and j the local column.

====== ============================ ========================= =====
Port   Points                       Order                     Count
====== ============================ ========================= =====
west   column 0                     k = 0 to 31               32
east   column 15                    k = 0 to 31               32
spine  row 0                        j = 0 to 15               16
far    row 31                       j = 0 to 15               16
====== ============================ ========================= =====

A HALO sweep sends the values of x (ctrl_halo_plane 0) or r (1) from before
the sweep and reads no halo points. RESIDUAL, INIT and ITERATE send the new
values of r, w and w, and read the same numbers of points from their rings
(west and east as the points beyond columns 0 and 15, spine and far as the
points beyond rows 0 and 31), in the same order. The points a sweep reads
are those that the neighbours sent in the sweep before it. A point that has
not arrived when the read front needs it stalls the sweep.

A receiver grants credits for its ring. After reset it grants credits one a
cycle, but it holds back a grant while two granted points have not yet been
written to its ring. With no points arriving it therefore grants exactly two
credits, and then one for each point that arrives, until its ring size
(section 4.3) is granted. It returns one further
credit for each point that the stencil takes from the ring or that a drain
discards. A sender must therefore send against each credit without waiting
for more. A sender never has more points outstanding (sent and not yet taken
or discarded) than the ring size.

The environment must send a point only against a credit. A receiver takes
every point that arrives on a side that is on and writes it to its ring in
arrival order. A point sent without a credit is written like any other, and
may overwrite a point not yet written. It shifts every later point of that
ring by one place, and the flow of credits is no longer correct.

A boundary side (section 4.3) reads +0, drops what it would send, grants no
credits and needs none. Its tx_valid and rx_credit stay low, and its rx and
tx_credit inputs are ignored.

4.5.8 Scan
~~~~~~~~~~

scan_en and scan_in are held low in the functional mode. The chains are
stitched in the netlist, so the RTL drives scan_out low and the testbench
must not check it.

4.5.9 Resets
~~~~~~~~~~~~

rst_n comes from the top's synchroniser and is sampled at every edge. The
port registers are reset by rst_n itself, and the core one edge later, so no
transfer completes on the edge that resets the logic behind it. From the
edge after the one that samples rst_n low, plane_rvalid, ctrl_busy,
ctrl_sweep_done, ctrl_drained, ctrl_nonfinite, psum_valid, every tx_valid and
every rx_credit are low and ctrl_sweep_cycles is 0, and they stay so while
rst_n is low. plane_rdata, psum_g, psum_d and tx_data are not reset and keep
their values. Inputs sampled while rst_n is low are ignored.

A reset ends every sweep, drain and solve at once. Planes keep their words.
Rings, send queues, credit counters, the scalar load and the status are
cleared, and credits granted before the reset are lost, so both ends of
every link must be reset together. The edge that first samples rst_n high
already takes a plane access, a ctrl_start and a scalar_valid. A halo point
and a tx_credit are taken from the next edge, and each side that is on grants
its first two credits after the delay in the interface specification (Tile
partition).

The two soft resets of the datapath have the outcomes at the ports that the
following table gives.

============================================ =========================================
Event                                        Outcome at the ports
============================================ =========================================
ctrl_stop while idle                         drain of the owed points of the last
                                             solve, ctrl_busy high until it ends, no
                                             other output
ctrl_stop while the front waits for scalars  sweep abandoned, nothing written or
                                             sent, drain
ctrl_stop after the first update             words in the update finish, their planes
                                             and sends complete, no ctrl_sweep_done or
                                             psum_valid, drain; outside the specified
                                             use (below)
ctrl_link_down on a side                     that side is off while the bit is high
                                             (section 4.5.4), other sides unaffected,
                                             the sweep runs on with +0 on that side
============================================ =========================================

A stop after the first update of a sweep is outside the tile's specified
use. The points that the words in the update send on west and east then
stay in the neighbours' rings beyond the owed count of section 4.4, where
the next solve would read them as its own. The cluster's sequencer stops
only while every tile is idle or waits for its scalars, and a top that
uses the tile elsewhere must do the same (section 4.5.11).

4.5.10 Requests that meet
~~~~~~~~~~~~~~~~~~~~~~~~~

The outcome where two requests meet is given in the following table.

====================================== =======================================
Case                                   Outcome
====================================== =======================================
points of several rings arrive         the write port takes one point a cycle,
together                               round robin over west, east, spine and
                                       far from the last one written; a point
                                       waits at most three cycles, and one more
                                       where its write meets a read of the same
                                       SRAM word; no point is lost or reordered
plane access while ctrl_busy is high   dropped (section 4.5.1)
ctrl_start while busy                  ignored
ctrl_start and ctrl_stop in one cycle  while idle, the start is taken and the
                                       sweep abandoned at once, with a drain;
                                       while busy, the start is ignored and the
                                       stop drains
scalar_valid with ctrl_start           loaded, and the ITERATE sweep runs
                                       without waiting
credit and point in one cycle          both take effect, the counter is
                                       unchanged
====================================== =======================================

4.5.11 Limits of the environment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The environment must keep the limits in the following table. A bench that
breaks one of them gets undefined results.

======================================= ======================================
Limit                                   Value
======================================= ======================================
points outstanding on a tile rx port    at most the credits granted
credits outstanding on a tile tx port   at most the ring size (section 4.3)
ctrl_start                              only while ctrl_busy is low
ctrl_stop                               only while idle or while the front of
                                        an ITERATE sweep that follows an INIT
                                        or ITERATE sweep of the same solve
                                        waits for its scalars
scalar_valid for an ITERATE sweep       after the first update of the ITERATE
                                        sweep before it
ctrl_boundary                           constant from reset on
scan_en, scan_in                        low
======================================= ======================================

4.6 Port budgets
----------------

The tile's port budgets are one set that holds in all eight placements. Each
is the part of the 1,141 ps (the period less the setup uncertainty) that lies
outside the tile, counted from the mean clock arrival at the tile's flops,
as the following table shows.

=========================================== ============ =============
Ports                                       max in / out min in / out
=========================================== ============ =============
spine (plane, ctrl, scalar, psum, rst_n)    450 ps       0 / 0
halo_west, halo_east, halo_spine, halo_far  615 ps       0 / -30 ps
scan_in, scan_out in func                   800 ps       0 / 0
scan_in, scan_out in shift                  2,270 ps     0 / 0
=========================================== ============ =============

A spine budget covers the spine flop's clock-to-output, up to 150 um of
spine wire with its repair buffers and 30 ps of skew on an input, and up to
320 ps of hold delay cells on the shortest bits on an output. A tile-to-tile
halo link is shared evenly by its two ends across the 12 um channel, and the
output minimum of -30 ps leaves hold to the tile, since the channels hold no
cells. The scan budgets are the cluster's own (530 ps and 2 ns) plus the wire
from the south-edge pin to the tile pin and the later clock of the top.

The set was derived again for the 151 x 125 um tile. Every spine port lies
on the tile's spine edge, which faces the spine as before, and each column's
stages stand in the band across the spine under that column, so a spine pin
is at most half the tile's width and half the spine's height from its stage,
about 100 um, within the 150 um that the budget allows. The west and east
halo pins moved with the datapath band but still face each other across the
12 um channels, and the far port stays a boundary. The budgets are therefore
unchanged, and flat timing judges them in all eight placements.

4.6.1 Margins kept at the top's repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's repair pads tile ports to their budgets on the layout tool's own
extraction, with the tile as its views. Sign-off reads the same layout with
its own extraction, and flat timing then replaces the views by the tile's
netlist and parasitics. A margin at the repair can therefore shrink by the
time flat timing judges it. Each class of tile port keeps the worst loss
from the repair's figure to flat timing's over every pin of the eight
tiles, plus an allowance for a rebuilt layout, the larger of 5 ps and one
standard deviation of the class's loss, rounded up to a whole ps. A class
whose margin grows in flat timing keeps the allowance alone.

The repair counts from the clock arrivals that flat timing sees. A tile's
flops lie at its clock pin plus the tile's own mean arrival, moved by the
tile's clock tree arcs from the ideal edge that the mean was taken with to
the slew that the pin sees (8 to 9 ps at FF). The top's own ports are also
read against a flop at the mean over both levels, reached through a tile's
clock pin with the tile's part of the path spread late and early as the
top's path to that pin is, so that pessimism removal gives back only the
trunk that flat timing shares with them. Inputs take that reference in the
repair beside the top's own, which sign-off judges; the top's outputs are
padded by the repair's own pads against it, to 13 ps on NoC outputs and
12 ps on halo and reduction outputs, the worst loss of gap-03 on them plus
5 ps.

Until release 1.2 the repair took the tile's mean at the ideal edge and the
top's outputs against a register of the top, and the losses were 7 to
14 ps on the input classes. Run gap-03 measured them on the layout of
release 1.2 and on those of release 1.3. The margins below follow the rule
from the losses on the first layout of release 1.3; on the final one the
rule gives the same but for NoC outputs (7 ps) and scan outputs (36 ps,
where the repair reads every scan output at 58 ps or more). With them, flat
timing leaves every tile pin at least 7.8 ps of margin on hold at FF and
every path at least +6.5 ps of hold.

A class is known by the tile pin's name. The losses of gap-03 on the final
layout of release 1.3 and the margins kept are given in the following
table, with hold at FF and setup at SS. A negative loss is a gain.

==================================================== === ========= ========= ==========
Class (tile pin names)                               Dir Hold loss Hold kept Setup loss
==================================================== === ========= ========= ==========
NoC lanes (plane\_\*)                                in  4.3 ps    10 ps     6.8 ps
halo to the next tile (halo_west\_\*, halo_east\_\*) in  3.5 ps    9 ps      7.3 ps
halo across the spine (halo_spine\_\*)               in  4.3 ps    10 ps     2.1 ps
scalar broadcast (scalar\_\*)                        in  5.4 ps    11 ps     1.8 ps
control (ctrl\_\*, rst_n)                            in  2.9 ps    8 ps      3.5 ps
scan (scan_in, func)                                 in  -19.3 ps  5 ps      36.8 ps
NoC lanes (plane\_\*)                                out 2.0 ps    8 ps      17.3 ps
halo to the next tile (halo_west\_\*, halo_east\_\*) out 1.6 ps    8 ps      22.1 ps
halo across the spine (halo_spine\_\*)               out 3.1 ps    9 ps      1.1 ps
partial sums (psum\_\*)                              out 2.9 ps    8 ps      8.7 ps
control (ctrl\_\*)                                   out 3.2 ps    9 ps      2.6 ps
scan (scan_out, func)                                out 25.8 ps   34 ps     -20.4 ps
==================================================== === ========= ========= ==========

A pad is sized to the pin's shortfall: a BUFx2, an HB2xp67 or an HB3xp67,
which raise hold at FF by about 5, 9 and 15 ps and cost about 30, 38 and
49 ps of setup at SS. The repair takes the first that covers the shortfall
and that leaves the pin 5 ps of its setup budget, or else the largest that
does. The setup losses are covered by the budgets' own room, which flat
timing judges on every port path. The far halo port (halo_far\_\*) is a
boundary in this cluster and is never timed.

Flat timing judges a tile output by every path from its driver. For 183
partial-sum outputs in gap-03 the worst of these is the hold path back into
the tile's own psum register, which holds its value, and not the path
through the pin. The table counts the path through the pin alone, since the
top's repair cannot change the other. Flat timing also counts a port at the
first cells on its net inside the tile; the scan ports' nets run some 24 ps
inside the tile at FF, which the views do not see, so the scan classes part
by about that much, and take no pad.

5 Cluster top
=============

5.1 Units
---------

The spine holds the units below, placed from west to east as section 8
describes.

================= ============================================================
Unit              Function
================= ============================================================
cgt_noc_port      256-bit load and unload, one 64-bit lane for each tile column
cgt_collector     adds the eight partial-sum pairs, drives the reduction link
cgt_scalar_unit   one FMA, reciprocal seed table, a and b, stop test
cgt_sequencer     sweep kinds, iteration count, start, stop, status
cgt_reg_port      reg_clk request and acknowledge, crossing, registers
cgt_halo_link     west and east cluster links to the edge tiles
spine stages      psum, scalar, control, status and read data stages, resets
================= ============================================================

5.2 Fixed latencies
-------------------

Two latencies are fixed for every tile, without arbitration. A value leaves
the tile's partial-sum register at edge t and is in the collector's input
register at edge t + 3 (tile output register, spine stage, collector input).
A value leaves the scalar unit's result register at edge t and is in the
scalar registers of all eight tiles at edge t + 3 (column stage, tile input
register, scalar register). Every other tile output passes one spine stage,
so status reaches the sequencer one cycle after the tile port.

5.3 Loads and unloads
---------------------

A transfer is set up in the XFER register (plane, tile row, first word and
word count) and started by CMD.LOAD or CMD.UNLOAD. Lane c (bits 64 c + 63 to
64 c) of each 256-bit NoC word belongs to the tile of column c in the
selected row. Beat k of a transfer holds word FIRST + k (modulo 256) of the
selected plane of each of those four tiles. Plane traffic never meets a
sweep: noc_in_ready and noc_out_valid stay low while a solve runs, and a
start waits until the transfer in progress has finished, the last unload
word included.

6 Links
=======

6.1 Cluster halo links
----------------------

Each cluster link carries flits of two points with a tag that names the tile
row. A flit holds the points of local rows 2 m and 2 m + 1 of the edge
column of the tile in that row. The link credits count flits. The protocol,
the up levels and the boundary bits are given in the interface
specification.

6.2 Reduction link
------------------

The collector sends the cluster's sums (G, D) once after each INIT and
ITERATE sweep, as one flit on red_tx. The global sums arrive as one flit on
red_rx. With CTRL.LOOPBACK set, the collector's sums go straight to the
scalar unit, for a cluster that runs alone.

6.3 Link loss
-------------

A cluster link whose partner level falls clears its credit counter and link
buffers, empties the edge tiles' rings on that side (ctrl_link_down) and ends
a running solve with STATUS.LINK_LOST. A start while a cluster link that is
not a boundary has its partner down runs no sweep. It ends at once with
STATUS.DONE and STATUS.LINK_LOST.

7 Clocks, modes and resets
==========================

7.1 Clocks and modes
--------------------

The clocks and modes are listed in the following table.

======== ============== ==========================================
Clock    Period         Function
======== ============== ==========================================
clk      1.176 ns       core, root at the north-west corner
reg_clk  10 ns          register port, asynchronous to clk
======== ============== ==========================================

The functional mode (func) runs both clocks at their periods. The scan shift
mode (shift) runs both at 10 ns with scan_en and scan_mode high. Every flop
is a scan flop with a synchronous reset or none. Clock gates
(cgt_clock_gate, ICGx1) stop the line buffer, the FMA pipes between sweeps
and the plane port when idle. Their test enable is scan_en. Scan chains
never mix clock domains. Each tile has two chains.

7.2 Resets
----------

rst_n resets the core domain and reg_rst_n the register port domain. Both
are active low and may change at any time. Each domain synchronises both the
assertion and the release of its reset in two flops. The handshake outputs
of a domain (ready, valid, credit, up and reg_ack) are driven low from flops
at the first edge after the synchronised reset asserts, which is the third
edge after the pin falls, and the logic behind them is reset one edge
later. No transfer can therefore complete on the edge
that resets the logic behind it, and no port changes inside the setup window
of an outside register. Each clock must run while its reset is asserted,
for at least four of its cycles. With scan_mode high and scan_en low, each
domain's reset follows its pin directly, without the synchroniser, and the
cluster otherwise works as in the functional mode.

A reset of one domain leaves the other running. The interface specification
gives what is seen at the ports.

8 Floorplan and clock plan
==========================

8.1 Tile
--------

The six plane SRAMs (16.72 x 42 um, pins on one long edge on M4) stand in a
row along the tile's far edge as three facing pairs (MY and R0), each pair
sharing a pin channel of 8 um kept free of cells::

   row width = 6 x 16.72 + 3 x 8 + 2 x 0.08 spacing  =  124.5 um

Starting utilization counts the cell area of the netlist at the floorplan,
after the scan flops have replaced the plain ones, with the taps and the
seven macros, over the core. At FMA_PIPES = 3 the netlist holds 35,444 cells
and 7,666 flops, 5,671.5 um2 with the taps, beside 4,447.5 um2 of SRAMs,
which needs a core of about 18,740 um2 at 54%. The SRAM row sets a width of
at least 124.5 um. The tile is made 151 um wide, so that it is no taller
than the chip's NoC and register pins' wires allow (section 8.2)::

   height = (5,671.5 + 4,447.5) / (0.54 x 151)  =  124.1 um, rounded to 125 um

The tile is therefore 151 x 125 um and starts at 54.0% of its 18,833.7 um2
core, the top row removed (below). The outline goal holds the routed tile to
the same rule, with its final cell area in place of the starting one, so
that the outline is never larger than its cells and macros at 54%.

The extra width leaves a strip of 26.5 um east of the SRAM row, which holds
the far-edge pins and the far port's registers, and the extra height widens
the datapath band. Only the pin channels are kept free of cells. The datapath fills the band
between the SRAM row and the spine edge, with the FMA pipes in the middle,
the line buffer and stencil beside the w plane and the halo SRAM near the
spine edge. The spine-edge ports line that edge. West and east halo pins
share their y positions, so the links between tiles run straight across
the channels.

8.2 Cluster
-----------

The cluster is 648 x 295 um (191,160 um2), a width of 2.20 times its
height::

   width  = 4 x 151 + 3 x 12 (channels) + 2 x 4 (margins)  = 648 um
   height = 2 x 125 + 37 (spine) + 2 x 4 (margins)          = 295 um

The NoC pins on the south edge and the register port's on the north edge
are joined to the spine by wires that cross a whole tile, driven by the
chip's BUFx2. With a tile 133 um tall (142 um wide at the same area) those
wires were about 137 um long and reached the spine's first cells at up to
266 ps of slew at SS, against the 250 ps that the constraints allow, so the
tile's extra area goes into its width. Channels (11.864 um) and margins are
rounded in the floorplan so that the tile origins lie on 0.432 um in x and
the south row's on 2.16 um in y. A mirrored tile cannot have both its
origin and its M4 pins on the 48 nm track grid, so the north row stands
where its pins lie on the top's tracks, 16 nm above that grid.

The spine's height follows from what it must hold, as the following table
shows. The figures come from the routed top of run cluster-13, whose
spine is 37.02 um high (137 rows of 0.27 um).

========================================== ============ ================
Need                                       Figure       Height
========================================== ============ ================
top cells at 55% utilization               5,064 um2    14.2 um
busiest cut across the spine, routed wires 738 of 2,171 12.6 um at 100%,
                                           tracks       21.0 um at 60%
cluster pins on the west and east edges    span 26.4 um 26.4 um
width over height at most 2.2              648 um wide  36.6 um
========================================== ============ ================

The outline's bound on width over height decides: a spine under 36.6 um
makes the cluster more than 2.2 times as wide as it is tall. The north
row's origin lies on the 2.16 um grid (with the 16 nm above it), which
leaves 37.02 um as the least spine height above that bound, and it holds the cells at 55% and the busiest cut's wires at 34% of
its horizontal tracks. Across the spine, the routed wires take 8.3% of M3's
tracks, 8.5% of M5's and 1.5% of M7's (scripts/spine_tracks.py, on the
routed wires, since global routing reported no overflow). The NoC
and register port wires over the tiles reach the spine at 137 um, as before.

The margins hold no cells, except six rows at the north end of the west
margin, 3.3 um wide, which hold the clock's entry buffer under the clk pin
(section 8.3) with a tap in each row. No link crosses the margin there.

South tiles are placed R0 and north tiles MX, so every spine edge faces the
spine. The spine holds, from west to east, the west halo link and the
reduction registers, the collector, scalar unit, sequencer and register port
near the middle, and the east halo link. Each column's part of the spine
holds that column's NoC lane registers, psum stages and scalar stage. The NoC
pins of lane c lie on the south edge under column c.

8.3 Clock
---------

The clock enters at the north-west corner. An entry buffer (BUFx16f) stands
in the entry rows under the clk pin and drives the wire down the west margin
to the first trunk buffer at the spine's west end. The trunk runs along the
spine to its middle in hops of about 150 um of BUFx24, and a balanced tree
takes it from there to the eight tile clock pins, each in the middle of the
tile's spine edge, through a branch buffer between each pair of columns,
which drives the four tile pins of its columns. Insertion must stay within 600 ps and
skew within 100 ps at every flop of all eight tiles and the top, port
registers included. Insertion is the latest arrival at SS from the clk pin
to a register's clock pin with every derate at 1.0, taken in a timing
session of its own. The midway between the early and the late arrival with
the derates is reported beside it, and so is the late arrival with them.
The midway is not the arrival without derates, because the early and late
arrivals also differ by their wire loads: on release 1.0 the midway was
584.7 ps and the arrival without derates 594.5 ps (run insertion-01).

The top's registers are clocked ahead of the tiles' registers by the
balance step of the tree, which aims at 34 ps at SS on placement estimates
(32 ps in cluster-13's tree step). The NoC
and psum stages that capture tile outputs then meet their hold budgets
without pads, and the stages that launch into tile inputs take the pads
instead, fewer of them (runs/cells-04).

The plan's split of 300 ps in the top and 250 ps in the tile cannot be
reached, because the farthest tile pin lies about 750 um of wire from the
north-west pin. With the chip's driver (BUFx2 in the constraints) charging
the 140 um of margin wire itself, the tile pins were reached 45 ps later at
the tree step, which is why the entry buffer stands at the pin. The tile at
three pipes, 151 x 125 um, keeps the mean arrival of its own tree at
218 ps at SS (tile-14 and tile-16), with leaves of up to 30 flops within
60 um under a BUFx16f root, which hold the spread of its registers to
23 ps. The trunk and tile tree keep to M6 and M7 at the layers' own width,
because the router tapers a non-default width away along the whole net,
and at twice the layers' spacing, without which the wire from the middle
to the west branch jogged round its neighbours beside the trunk and
arrived 11 ps after the east one (runs/flat-07). The tree step balances
the top's registers against the tile pins plus the tile's insertion on
those wires. A column buffer under each column, as in release 1.0 and
cluster-13, put about 28 ps more into every tile's insertion, which the
top's registers then matched with delay buffers.

The registers that launch the halo links' outputs hang on a BUFx2 of their
own below their leaf. The cluster's output hold counts from the mean over
both levels, which the tiles' registers set some 25 ps after the top's at
FF, and the later launch holds these outputs without delay cells
(runs/flat-07).

8.4 Power
---------

Tiles route M1 to M6 and end their grid in M6 straps, which are their power
pins. The top routes to M7, and its M7 straps over the tiles join the tiles'
M6 straps. The static drop limit of 3% a rail is shared as 1% in the tile
and 2% in the top, because the drops of the two levels add. The grid is
sized for 3 mW for each 256x64 SRAM and 2 mW for each 64x64 SRAM on top of
the cells' power.

9 Budgets
=========

9.1 Cells
---------

The plan's cell budget was about 25,000 a tile and 17,000 at the top,
so about 217,000 cells with 56 SRAMs as placed, and the specification's
ceilings are twice these. FMA_PIPES is set within 1 to 3. At two pipes no
design reaches an iteration of 2,048 cycles (section 9.2), so the tile has
three, and the measured counts replace the plan's, as the following table
shows. The counts at two pipes are those of the runs tile-12 and cluster-09,
which stay the record of the planned-size configuration, those of release
1.0 come from tile-14 and cluster-12, and those of release 1.1 from tile-16
and cluster-14.

============================ =========== =========== ========== ==========
Level                        Synthesised Placed      Ceiling    Plan
============================ =========== =========== ========== ==========
tile, FMA_PIPES = 2          27,577      32,533      50,000     25,000
tile, release 1.0            35,444      40,846      50,000     ..
tile, release 1.1            35,444      38,169      50,000     ..
cluster top, release 1.0     22,776      32,187      34,000     17,000
cluster top, release 1.1     22,754      28,680      34,000     17,000
cluster in all, release 1.0  306,328     358,955     434,000    217,000
cluster in all, release 1.1  306,306     334,032     434,000    217,000
============================ =========== =========== ========== ==========

The third pipe adds an FMA and a second stencil adder, which with their
operand registers and scan flops make about 7,900 cells a tile. The plan's
estimate held neither the scan flops, a sixth of the tile's cells, nor the
hold delay cells and link buffers that the top needs at its ports. Release
1.1 cut the placed overhead over synthesis by 47% in the tile and 36% at the
top, class by class (runs/cells-04). The tile's delay cells on scan paths
went with chains stitched leaf by leaf, and the top's placement buffers,
constant-net buffers and most of its pads on tile outputs went at their
causes (sections 8.2 and 8.3).

9.2 Iteration time
------------------

The iteration is the sweep plus the scalar gap. At FMA_PIPES = 3 the sweep
takes 1,792 cycles. The gap of the testbench's workload, with the stand-in
for the chip reduction network answering after 64 cycles, is made up as the
following table shows.

================================================ ======
Part                                             Cycles
================================================ ======
tile drain after the sweep, lane merge           26
partial-sum register to the collector            3
collector tree and link register                 25
chip reduction network (testbench stand-in)      64
reduction input register to the scalar unit      2
scalar unit, one reciprocal on the critical path 106
broadcast to the scalar registers, first issue   3
total                                            229
================================================ ======

The scalar unit's critical chain is 15 dependent FMA operations. Each
issues 7 cycles after the one it depends on, because the FMA registers both
its operands and its result, so the chain takes 105 cycles and the result
register one more. An iteration therefore takes 2,021 cycles, and the
reduction round trip from the last partial-sum register to the last scalar
register takes 204, of which 140 are inside the cluster.

Every part of the gap lies on one dependent path. The first update of a
sweep needs a and b, and these need the sums of every point of the sweep
before, so only the read front of the next sweep runs during the gap. For a
chip network whose round trip is L cycles the iteration is 1,957 + L cycles.
The requirement of 2,048 cycles an iteration is met up to L = 91, which
leaves 27 cycles of margin at the stand-in's 64. Beyond 91 each cycle of
network latency adds one cycle to the iteration. With CTRL.LOOPBACK set an
iteration takes 1,956 cycles and the reduction 139. A network whose latency
varies is held to its longest round trip, because the iteration is measured
as the worst over the sweeps of a solve.

Two changes could add margin, and neither is part of this specification. A
word period of 6 cycles at three pipes, with four lanes a sum in place of
two and a new fixed order of the tile partial sums, would shorten the sweep
to 1,536 cycles and the iteration by about 250 cycles. Shortening the
scalar unit's chain by a new operation sequence would save 35 to 55
cycles (run margin-01).
