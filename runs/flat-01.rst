..
   ---------------------------------------------------------------------------
   flat-01.rst
   First flat timing of the routed tile and cluster
   ---------------------------------------------------------------------------

==========================================
flat-01: flat timing of the routed cluster
==========================================

1 Run
=====

The final stage of both levels was timed flat by ``make flat-check``. The
eight tile instances are read as the tile's netlist, each with the tile's
parasitics under its own instance path, and the cluster's constraints of each
mode are read as sign-off reads them. Sign-off had not yet run on the routed
levels, so the netlist and the parasitics of each level were written from its
final database, the parasitics by the extraction of the kit's rules. These
rules give one set for all three corners. Each mode was timed at SS, TT and
FF in a session of its own. The SRAMs inside the tiles take the 10% derate of
their typical-only view, so paths through them are estimates.

The checks and their results at the judged corners are listed in the
following table. A latency's slacks are the setup slack at SS and the hold
slack at FF of its worst stage.

=================================== ========= ===================================
Check                               Result    Worst figure
=================================== ========= ===================================
flat setup, func at SS              met       +10.0 ps
flat hold, func at FF               met       +4.4 ps
clock insertion, every flop, SS     met       572.9 ps, limit 600
clock skew, all flops, SS           met       46.7 ps, limit 100
partial-sum latency, 8 tiles        met       3 stages, +476.9 ps SS, +12.5 ps FF
scalar latency, 8 tiles             met       3 stages, +376.1 ps SS, +30.0 ps FF
tile port budgets, func and shift   missed    810.4 ps against 250
=================================== ========= ===================================

2 Clock and latencies
=====================

The clock reaches the tiles' flops at a mean of 533.8 to 542.0 ps at SS and
the top's at 551.2 ps, so the top's registers sit 9 to 17 ps behind the
tiles' means. The latest flop is u_scalar_unit.g_previous[0] at 572.9 ps and
the earliest in tile 7. At FF insertion is 355.0 ps and skew 29.2 ps, and at
TT 433.7 ps and 34.5 ps.

Every one of the 64 partial-sum bits of each tile reaches its collector slot
in exactly 3 stages, and every bit of a and b reaches the scalar registers of
all eight tiles in exactly 3. The scalar registers are also reached in 4 to 6
stages through their load enable (the decision register, the column stage of
the valid bit and scalar_load). These paths carry the load, not the value,
and are reported without being judged. The smallest stage slack is +376.1 ps
for setup at SS (the column stage of column 3) and +12.5 ps for hold at FF
(the collector input of tile 5).

3 Port budgets
==============

Every miss is a setup miss, and no hold budget is missed. The report gives
one line for each bus of each tile, as in these lines of func at SS::

   func_SS: u_tile_4/ctrl_sweep_cycles out setup: 16 ports over the budget of 250 ps, worst ctrl_sweep_cycles[3] at 810.4
   func_SS: u_tile_4/plane_rvalid out setup: 1 port over the budget of 250 ps, worst plane_rvalid at 666.2
   func_SS: u_tile_3/halo_east_rx_credit out setup: 1 port over the budget of 615 ps, worst halo_east_rx_credit at 722.4
   func_SS: u_tile_7/scalar_beta in setup: 26 ports over the budget of 250 ps, worst scalar_beta[26] at 353.4
   func_SS: u_tile_6/scan_in in setup: 2 ports over the budget of 250 ps, worst scan_in[0] at 774.3

The misses fall into four groups, shown with their worst outside figure at SS
in the following table.

=========================================== ========= ====== ==========
Ports                                       Worst, ps Budget Tiles
=========================================== ========= ====== ==========
status outputs                              810.4     250    all
halo rx_credit of the edge tiles            722.4     615    0, 3, 4, 7
spine inputs and outputs                    392.8     250    all
scan_in and scan_out in func                774.3     250    all
scan_in and scan_out in shift               2210.3    2000   all
=========================================== ========= ====== ==========

The status outputs (ctrl_sweep_cycles, ctrl_busy, ctrl_drained,
ctrl_nonfinite, ctrl_sweep_done and plane_rvalid) and the edge
tiles' credits enter the top's logic before any register. ctrl_sweep_cycles, for example, passes the sequencer's
selection of one tile before it reaches u_sequencer.perf_sweep, and
plane_rvalid drives the enable of a NoC lane's clock gate. The spine budget
assumed a register in the column's part of the spine. The spine wires
themselves carry several repair and hold buffers, up to six delay cells on a
partial-sum bit, where the budget allowed one buffer under 100 ps. The tile's
scan ports meet the cluster's scan ports with no register between them, so
the cluster's own external delay (530 ps in func, 2 ns in shift) already
fills the tile's scan budget.

Flat slack is still positive, because the tile's own part of these paths is
a flop at its edge and a short wire, far below its share. The budget set is
what the tile closes against, so either the top must register these signals
in the spine, or the budget set must be derived again for them. Neither was
changed here.

4 Before and after
==================

The same checks on the cluster's clock tree stage, with estimated parasitics
for the top and the same routed tile, gave the figures below beside those of
the final stage.

=================================== ================== ==================
Figure                              cts, estimated     final, extracted
=================================== ================== ==================
flat setup, func at SS, ps          -43.2              +10.0
flat hold, func at FF, ps           -26.2              +4.4
insertion at SS, ps                 579.7              572.9
skew at SS / FF, ps                 74.2 / 67.9        46.7 / 29.2
worst output hold margin, ps        -45.4              +0.8
latency stages, 16 latencies        3                  3
problem lines of the report         429                294
=================================== ================== ==================

5 Failure demonstrations
========================

Each check was seen to fail on a bad input built under build/flat/demo. The
inputs and the lines they gave are the following.

- A copy of the tile's sign-off configuration with the spine and halo
  budgets cut to 100 ps raised the lines of func at SS from 116 to 344::

     func_SS: u_tile_1/plane_wdata in setup: 64 ports over the budget of 100 ps, worst plane_wdata[52] at 207.8

- A copy of the cluster netlist with the spine stage of bit 32 of tile 3
  replaced by an inverter::

     func_SS: psum of u_tile_3 takes 2,3 stages, not exactly 3

- A copy of the functional constraints that derates tile 5's clock buffers
  by 1.8::

     func_SS: insertion 681.6 ps at u_tile_5/u_plane_w.read_data[59]$_DFFE_PP_/CLK, limit 600
     func_SS: skew 155.4 ps between u_tile_7/u_stencil.g_adder[0].u_add.a_0[29]$_DFF_P_/CLK and u_tile_5/u_plane_w.read_data[59]$_DFFE_PP_/CLK, limit 100

- A run folder without latency.rpt and with a short port line::

     build/flat/demo/broken/func_SS/ports.rpt:5: unparsed line: port u_tile_0 plane_we in 12.5
     build/flat/demo/broken/func_SS/latency.rpt: missing

- A missing parasitics file stops the timing run, and a missing stage
  database stops make before it.

6 Not checked
=============

Sign-off's own netlists and parasitics were not used, because it had not run
on the routed levels. Its extraction adds via resistance to the rules, which
the flow's extraction may not hold, so these figures can read a little
optimistic. Of the 582 ports of each tile, the clock, the 40 ports held
constant (the far port's inputs, tied control bits and scan_en) and the
34 far-port outputs left open at the top carry no time. TT was run for
information only. The clock is judged in func alone, and in shift every flop
was clocked as well.
