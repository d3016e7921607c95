..
   ---------------------------------------------------------------------------
   cluster-07.rst
   Hold cells of the top, scan order and the first sign-off run
   ---------------------------------------------------------------------------

==================================================
cluster-07: hold cells, scan order and sign-off
==================================================

1 Run
=====

The top of cluster-06 routed 33,998 cells against a synthesised netlist of
about 22,700 and the ceiling of 34,000. The top was first taken again from
its placement with the fixes below, then rebuilt from synthesis with the RTL
that registers every tile output in the spine and the tile budgets derived
for it, on the views of the tile of tile-09, and judged by the whole sign-off
command.

2 Faults and fixes
==================

The routed top's delay cells were sorted by what they delay, and most lay
on scan hops between the top's own flops::

   cells    delayed path
   2,597    scan hop, flop to the next flop's SI
     621    port input to its register
     320    scan enable
     136    tile output to a spine register

The route's hold repair took a 15 ps margin on every end, which was meant
for the port inputs alone. It now keeps 5 ps on every end, and the port
inputs get 20 ps more through a minimum input delay lowered in that step
alone. Even at 5 ps, one hop in eight joined two leaves of the top's tree
whose arrivals differ. The chains of the top's clk flops are now stitched
again once the tree is built, leaf by leaf of the tree, with the leaves
ordered along the spine as before and the flops of each leaf walked in a
row. The delay cells on scan hops fell from 827 to 54 at the clock tree step
and from 2,597 to 154 routed.

The hold cells on port inputs are what the budgets ask for. An input's
minimum delay of 0 counts from the mean arrival at the top's registers, and
the port registers stand later in the tree than that mean::

   0.0  298.6 v input external delay
  12.5  311.1 v noc_in_data[174] (in)
 339.3  339.3   clock network delay (propagated)
   6.2  353.5   library hold time

The register is clocked 40.7 ps after the mean at FF, and with 8 ps of
uncertainty and 6.2 ps of hold time the input's 12.5 ps of wire leaves about
42 ps for delay cells. Clocking the port registers earlier would remove them,
and the input budgets leave room for it in setup. That was not tried.

Timing-driven global placement keeps the buffers and sizes of its repair
passes, about 6,800 of the top's rebuffer cells. Without them the placement
had 28,949 cells against 29,708, but the tree step and the route put back
all but about 300, and the route ended 157 cells smaller. The setting was
left as it was.

Once the new RTL registered every tile output in the spine, 2,457 delay
cells stood between tile outputs and the spine registers. The balance of the
two levels is made at SS, where the top's registers came 6 ps ahead of the
tiles' (590.0 against 596.2 ps). At FF the top's deeper tree is relatively
slower than the tile's, and a spine register was clocked about 50 ps after
the flops of the tile that drives it::

   201.33 ^ u_tile_1/clk (cgt_tile)
   381.04 v u_tile_1/psum_valid (cgt_tile)
   398.03 ^ u_spine_psum_1.stage_out[64]$_DFF_P_/CLK

A balance that weighs FF as well as SS would trade these cells against hold
cells in the other direction at SS. That was not tried either.

The scan simulation of the rebuilt top failed on a netlist warning,
although every chain shifted: the trunk and tree buffers had the names of
their nets (clk_branch_0, clk_column_0 and eight more). The buffers now end
in _buffer. The final stage found one slew over the limit, 256.85 ps at
hold10749/A behind noc_in_data[193], on a 124 um wire over tile 3. The slew
repair behind the hold repair now keeps a 20% margin.

3 Figures
=========

The figures of the three layouts are shown in the following table. The
second column is the top of cluster-06 taken again from its placement with
the new stitch and margins, and was routed but not taken to its final stage.

================================== ============ ============ ============
Figure                             cluster-06   restitch,    new RTL,
                                                margins      final
================================== ============ ============ ============
synthesised cells                  22,700       22,700       22,717
cells after the tree               31,523       30,653       30,423
cells routed                       33,998       32,345       33,765
delay cells routed                 3,892        2,518        4,186
on scan hops                       2,597        154          167
on port inputs                     621          1,239        1,162
on tile outputs                    136          399          2,457
setup slack at SS, extracted, ns   0.084        not run      0.039
hold slack at FF, extracted, ns    -0.009       not run      0.005
slew violations, extracted         0            not run      0
================================== ============ ============ ============

Slack and slew are the final stage's, on the layout tool's extraction.

4 Sign-off
==========

The whole sign-off run of the rebuilt top passed slack in every mode and
corner (setup +0.439 ns at SS on the top's own paths, hold +0.006 ns at FF),
so the four NoC inputs of cluster-06 now meet hold at FF. It also passed
equivalence, the RTL check, bench, coverage, power, drop, parasitics, clocks
and routing. Its failing lines were these::

   FAIL  structure    unread_input: reg_addr[0], reg_addr[1]
   FAIL  crossings    unlisted/func: 1828 crossings with no [[crossing]] entry
   FAIL  electrical   port_buffers: halo_e_rx_valid, halo_w_rx_valid,
                      halo_w_tx_credit, noc_in_valid
   FAIL  gatesim      0 of 22 items passed: cgt_halo_port.sv:323 assertion
                      in u_tile_0's east port at 1 ns

The four ports meet reset gating with no buffer, and the placement now
gives each such input a buffer, as the tile's does. That was checked at
placement, where the four ports got their buffers, and not yet routed and
judged. The unread address bits and the crossings need entries in the
cluster's configuration. Every gate-level run stops in its first
nanosecond, from random and all-ones start states alike, because the tiles'
rst_n leaves a spine register that can start high before the first reset
edge. The RTL runs pass.

The run was stopped by hand after 35 minutes, with DRC through 139 of its
372 windows and the mutants not ended. DRC, the mutants and the levels
check went unjudged, and the run wrote no report and no row of the sign-off
table. The items that stay open stand in the pending list.

5 Own checks
============

The project's own checks on this layout gave the following results. The
reset simulation passed, the scan shift passed on all 19 chains of the top
and both of the tile, and the SLVT share is 0%. Flat timing of both levels, on
sign-off's netlists and parasitics, failed by a few ps. Insertion was
580.6 ps and skew 59.5 ps over every flop of both levels, and every tile port
path kept its budget in setup, but the check listed these misses::

   func_SS: flat setup slack -3.150 ps
   func_FF: flat hold slack -0.782 ps
   func_FF: u_tile_2/plane_wdata in hold: 1 port over the budget of 0 ps,
            worst plane_wdata[20] at -0.6

The setup miss is the bounded reg_clk to clk path from
u_reg_port.request_word to read_hold, and the hold miss lies at the output
halo_e_tx_data[51]. The sum of the two levels' drop could not run, because the tile
has no finished sign-off report, but the runs' own drop reports read 0.48%
in the tile and 0.10% at the top, 0.58% together against the 3% limit.
