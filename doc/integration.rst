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

cgt_cluster is a hardened block of 648 x 308 um in ASAP7 that contains eight
cgt_tile instances of 151 x 125 um about a central spine. It routes on M1 to
M7, runs clk at 850 MHz and reg_clk at 100 MHz, and is fed through its M7
straps. The chip chains 32 clusters from west to east, with the east halo
link of each cluster facing the west link of the next.

The cluster is handed over as the views in the following table, each built
by make from the repository.

============== ================ ================================================
View           Make target      Content
============== ================ ================================================
GDS            cluster-final    cgt_cluster with the eight cgt_tile instances
LEF            cluster-abstract abstract of cgt_cluster, signal pins and M7
                                supply straps
Liberty        cluster-abstract timing views at SS, TT and FF, functional mode
netlist        handoff          the final netlist of each level, as sign-off
                                writes it
SPEF           handoff          extracted parasitics of each level
SDC            committed        constraints of each level by mode (func, shift)
tile abstract  tile-abstract    LEF and Liberty of cgt_tile
budget set     committed        the tile's port budgets, in its constraints
pin table      handoff          the pins by edge with their budgets (section 3)
============== ================ ================================================

The tile's protocols and cycle counts at its own ports are given in the
specification (section 4.5) and the interface specification (section 8).
Its own testbench checks it against them with a neighbour on each of its
four halo ports (tile testbench description), and a top that uses the tile
elsewhere must keep the limits of the specification's section 4.5.11.

The LEF and Liberty of the cluster are written from the final database on
extracted wires, with the tiles read as their own views as in the cluster's
flow, one corner a session. They are written from the functional
constraints without their driving cells, so that no arc contains the delay
of a port driver. The LEF obstructs every layer from M1 to M7 over the whole
die, so the chip routes over the cluster on M8 and M9 only.

A few arcs of the views written by ``make cluster-abstract`` from the final
database of cluster-14's layout (commit 0d1ff48) are shown in the following
table, in ps from the clk pin. Each value is the rising edge at the
sharpest input slew and the least load, as read from the three Liberty
files.

======================================== ========= ======= =======
Arc                                      SS        TT      FF
======================================== ========= ======= =======
clk, minimum period                      1,092.1   772.8   599.5
clk, clock tree path, min                456.5     363.4   307.8
clk, clock tree path, max                551.0     435.8   368.3
noc_in_data[0], setup                    -323.4    -258.1  -218.2
noc_in_data[0], hold                     418.3     329.1   276.4
halo_w_rx_data[0], setup                 -268.2    -235.2  -212.2
halo_w_rx_data[0], hold                  368.5     309.2   271.9
halo_e_tx_data[0], clock to output, max  633.4     483.2   397.0
halo_e_tx_data[0], clock to output, min  605.1     463.9   381.8
red_tx_data[0], clock to output, max     762.3     571.6   462.3
======================================== ========= ======= =======

A negative setup means that the input may arrive after the edge at the clk
pin, because the flops that capture it are clocked through the cluster's
tree.

2 Clocks
========

clk enters on M7 at the north-west corner (x 0.080 um on the north edge)
and reg_clk on the north edge (x 295.888 um). The two clocks are
asynchronous. Inside the cluster clk runs down the west margin to the spine,
along the spine to its middle and out to the eight tile clock pins
(jayapura-cgt cluster: specification, section 8.3).

The port budgets count from the mean clock arrival over every flop of the
cluster, the tiles' flops included, not from the clk pin. The chip must
therefore clock its registers at the other end of the NoC port, the halo
links and the reduction link so that their mean arrival after the clk pin
equals that mean. The latency assumed and the spread of the flops' arrivals
are shown in the following table, in ps after the clk pin. A flop's midway
arrival lies halfway between its early and late arrival, as the insertion
limit judges it.

======================================= ============ ============ ============
Figure                                  SS           TT           FF
======================================= ============ ============ ============
mean over every flop (latency assumed)  549.0        433.8        366.2
mean over the top's registers           515.3        405.8        341.9
every flop, midway arrival              497.2 to     394.8 to     331.4 to
                                        569.4        451.3        381.9
top's registers, midway arrival         497.2 to     394.8 to     331.4 to
                                        552.6        432.4        364.3
every flop, latest late arrival         610.5        483.0        408.2
======================================= ============ ============ ============

The figures are those of the flat timing of the sign-off netlists and
parasitics of tile-16 and cluster-14 (run flat-07), in the functional mode
with the 5% derate, over the 68,957 flops and macros of both levels. They
count from a clk pin driven by a BUFx2_ASAP7_75t_R, as the constraints
assume. The latest arrival without derates is 581.4 ps at SS, within the
limit of 600 ps (flat-07). The hand-off folder holds the same figures for SS and FF as
clock/clock.txt.

The top's layout is repaired against the mean over every flop. The sign-off
command reads the tiles as their views and counts the top's port budgets
from the mean at the top's own registers, and the top meets both. The
register port counts from the mean arrival of reg_clk at its own flops in
the same way.

A chip register that is clocked d ps earlier than the mean takes d ps from
each output budget of the cluster, and brings its data d ps earlier to the
cluster's inputs, which their minimum budget of 0 does not allow for. One
clocked d ps later takes d ps from each input budget and from the hold of
each output. A chip that clocks these registers at the clk pin would
therefore shorten the output budgets by the whole insertion delay and leave
the inputs short of hold by about as much.

3 Pins and budgets
==================

The pin table below is written by ``make doc-pins`` from the final DEF of
cluster-14's layout (commit 0d1ff48), and ``make handoff`` writes the same
table into the hand-off folder (reports/pins.txt and reports/pins.csv). The
script fails when a pin lies in no group, when the ports of a group differ
in edge, layer, clock or budget, or when a functional budget differs from
the cluster's limits.

.. pin table begin

.. Generated by scripts/pin_table.py from
   build/cgt_cluster/final/cgt_cluster.def (648 x 295 um, sha256 b43867bd),
   constraints/cgt_cluster.func.sdc, constraints/cgt_cluster.shift.sdc and
   signoff/cgt_cluster.limits.toml. Edit the script, not this text.

The signal pins of the final layout are shown by group in the following table.
Positions are pin centres in um from the die's south-west corner, x on the
north and south edges and y on the west and east edges. Budgets are the
external delays of the constraints in ps, counted from the mean clock arrival
at the cluster's flops. Where the scan mode differs, both are given.

========================== === ===== ===== ========= ========= ==== ============= ===================== ===
Group                      Dir Edge  Layer From      To        Pins Clock         Max                   Min
========================== === ===== ===== ========= ========= ==== ============= ===================== ===
core clock                 in  north M7    x 0.080   x 0.080   1    clock         ..                    ..
core reset                 in  north M7    x 3.600   x 3.600   1    asynchronous  ..                    ..
register clock             in  north M7    x 293.968 x 293.968 1    clock         ..                    ..
register reset             in  north M7    x 309.072 x 309.072 1    asynchronous  ..                    ..
register port inputs       in  north M7    x 285.264 x 363.984 50   reg_clk       4,000                 0
register port outputs      out north M7    x 284.112 x 309.200 34   reg_clk       4,000                 0
NoC handshake inputs       in  south M7    x 321.488 x 323.280 2    clk           530                   0
NoC handshake outputs      out south M7    x 321.360 x 323.024 2    clk           530                   0
NoC load lane 0            in  south M7    x 58.192  x 77.776  64   clk           530                   0
NoC load lane 1            in  south M7    x 220.880 x 238.416 64   clk           530                   0
NoC load lane 2            in  south M7    x 383.952 x 402.768 64   clk           530                   0
NoC load lane 3            in  south M7    x 546.384 x 565.584 64   clk           530                   0
NoC unload lane 0          out south M7    x 49.488  x 144.464 64   clk           530                   0
NoC unload lane 1          out south M7    x 204.624 x 224.976 64   clk           530                   0
NoC unload lane 2          out south M7    x 367.184 x 386.896 64   clk           530                   0
NoC unload lane 3          out south M7    x 525.776 x 544.592 64   clk           530                   0
west halo inputs           in  west  M4    y 141.420 y 154.188 68   clk           640                   0
west halo outputs          out west  M4    y 141.324 y 154.284 68   clk           640                   0
east halo inputs           in  east  M4    y 141.324 y 154.284 68   clk           640                   0
east halo outputs          out east  M4    y 141.420 y 154.188 68   clk           640                   0
reduction inputs           in  west  M4    y 154.908 y 161.052 65   clk           590                   0
reduction outputs          out west  M4    y 134.652 y 140.796 65   clk           590                   0
scan enable and mode       in  south M7    x 308.432 x 310.096 2    case analysis ..                    ..
scan inputs, clk chains    in  south M7    x 0.976   x 567.632 18   clk           530 func, 2,000 shift 0
scan input, reg_clk chain  in  south M7    x 1.232   x 1.232   1    reg_clk       530 func, 2,000 shift 0
scan outputs, clk chains   out south M7    x 79.184  x 568.144 18   clk           530 func, 2,000 shift 0
scan output, reg_clk chain out south M7    x 326.096 x 326.096 1    reg_clk       530 func, 2,000 shift 0
========================== === ===== ===== ========= ========= ==== ============= ===================== ===

The supply pins are M7 straps that span the core from south to north, as the
following table shows. Shorter M7 shapes of the same nets are counted apart.

=== ===== ====== ===== ===== ======= ======= ====== ======= =======
Net Layer Straps Width Pitch First x Last x  From y To y    Shorter
=== ===== ====== ===== ===== ======= ======= ====== ======= =======
VDD M7    119    0.544 5.400 8.020   645.220 4.311  291.609 4
VSS M7    119    0.544 5.400 5.320   642.520 4.311  291.609 4
=== ===== ====== ===== ===== ======= ======= ====== ======= =======

.. pin table end

The east link's pins lie at the same y as the matching pins of the west
link (halo_e_tx_data[k] at the y of halo_w_rx_data[k], and so for every
signal and credit), so the halo links between neighbouring clusters run
straight on M4. The pins of a link stand 0.192 um apart. The NoC lanes lie
on the south edge under their tile columns, and the register port near the
middle of the north edge. The budgets assume a BUFx2_ASAP7_75t_R driving
every input and a load of 10 fF on every output, with transitions within
250 ps.

4 Links
=======

4.1 Halo links
--------------

The east link of one cluster connects to the west link of the next, port to
port (halo_e_tx_* to halo_w_rx_* and halo_e_rx_* to halo_w_tx_*). Both ends
run on clk and need no synchroniser. A flit carries two points of the edge
column of one tile, and halo_*_tx_row names the tile row. A sender may have
as many flits outstanding as it holds credits, and each receiver grants 4
credits once it sees its partner's up level high (jayapura-cgt cluster:
interface, sections 4.1 and 4.2).

The boundary bits of CTRL for each position in the chain are shown in the
following table. CTRL resets to 0x0000000E, which sets all three bits, so
every cluster starts as one that runs alone, and the host must clear them
before the first START (jayapura-cgt cluster: interface, section 2.2).

================ ================== ================== ============
Cluster          WEST_BOUNDARY (2)  EAST_BOUNDARY (3)  LOOPBACK (1)
================ ================== ================== ============
first (west end) 1                  0                  0
inner            0                  0                  0
last (east end)  0                  1                  0
alone            1                  1                  1
================ ================== ================== ============

Both ends of a link must be boundaries, or neither. A boundary link sends no
flits, grants no credits, ignores its inputs and drives its up level low.
The inputs of the unconnected links at the two ends of the chain must be
tied to 0. A START while a link that is not a boundary has its partner down
runs no sweep and ends at once with STATUS.LINK_LOST, so both clusters of a
link must be out of reset and configured before either starts a solve.

Read from the views of cluster-12's layout for both clusters, with no wire
between them and both clk pins clocked together, the worst halo path between
neighbouring clusters has about 100 ps of hold margin at FF
(halo_w_tx_data[16] to halo_e_rx_data[16]) and 619 ps of setup margin at SS
(halo_e_tx_up to halo_w_rx_up). The skew between the clk pins of two
neighbouring clusters, with the receiving cluster clocked later, must stay
well inside that hold margin.

4.2 Reduction link
------------------

After each INIT and ITERATE sweep the cluster sends its sums as one pulse of
red_tx_valid, with D in red_tx_data bits 63:32 and G in bits 31:0, both
binary32. With CTRL.LOOPBACK clear it then waits for one pulse of
red_rx_valid with the global sums in the same format, and ignores a pulse
while none is awaited (jayapura-cgt cluster: interface, section 5). The
network must add the sums of all 32 clusters and return the same pair, bit
for bit, to every cluster, because each cluster takes its stop decision from
them. Both directions have their pins on the west edge (section 3), and the
round trip that an iteration allows is given in section 5.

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

6 Resets
========

rst_n resets the core domain (clk) and reg_rst_n the register port domain
(reg_clk). Both are active low and may be asserted and released at any time,
in either order and without relation to their clocks, because each domain
synchronises both edges in two flops. The wire from each pin to its
synchroniser is bounded to one clk period (1,176 ps) and has no hold check.
Each clock must run for at least four of its cycles while its reset is
asserted. The handshake outputs of a domain are low from the third edge of
its clock after the pin falls until the third edge after it rises. The state
of every port during each reset is given in the interface specification
(jayapura-cgt cluster: interface, section 6).

The chip can release the two resets in either order. A register access made
while the core is still in reset is acknowledged only after the core leaves
reset, and is then carried out. A halo link starts once both of its ends are
out of reset and no longer set as boundaries, because a receiver grants
credits only after it sees its partner's up level. The clusters of a chain
can therefore leave reset in any order. The usual sequence is as follows:

1. Assert rst_n and reg_rst_n with both clocks running, for at least four
   cycles of each.
2. Release both resets.
3. Write CTRL of every cluster with its boundary and loopback bits
   (section 4.1).
4. Load the planes through the NoC port and start the solve on every
   cluster.

A core reset during a solve aborts it and takes the cluster's up levels low,
so its neighbours end their own solves with STATUS.LINK_LOST. The clusters
of a chain should therefore be reset together, or only between solves. With
scan_mode high both synchronisers are bypassed and each domain's reset
follows its pin, so that the tester controls reset directly.

7 Scan
======

The cluster has 19 scan chains, each in one clock domain. Chains 0 to 15 run
through the tiles (chain 2 t + m is chain m of tile t), chains 16 and 17
through the top's clk flops and chain 18 through its reg_clk flops. Every
flop is a scan flop, and the kit's scan flops drive only QN, so each flop
inverts what it passes on. The chains traced in the final netlists of
tile-16 and cluster-14 (scripts/scan_sim/scan_chains.py) are shown in the
following table. The tile's chains are stitched leaf by leaf after its
clock tree, so its two chains differ in length (3,837 flops on chain 0 of
the tile, 3,829 on chain 1).

========== ==================== ======= ============== ======================
Chains     Through              Clock   Flops          At scan_out
========== ==================== ======= ============== ======================
0 to 15    tile t, two chains   clk     3,837 and      inverted
                                        3,829
16         top                  clk     3,799          inverted
17         top                  clk     3,774          as shifted in
18         top, register port   reg_clk 88             as shifted in
========== ==================== ======= ============== ======================

The test mode pins are scan_en and scan_mode, both on the south edge with
the chains' pins (section 3). Shift runs both clocks at 10 ns (100 MHz) with
scan_en and scan_mode high and both resets held high, as the shift mode
constraints set them. The two clocks stay asynchronous in shift, and no
chain mixes them. scan_in and scan_out have budgets of 2,000 ps in shift,
counted from the mean arrival of the chain's clock, and 530 ps in the
functional mode, where they are timed too. The longest chain takes 3,859
shift cycles, which is 38.6 us at 100 MHz.

scan_en is also the test enable of every clock gate, so the gates pass the
clock while the chains shift. scan_mode bypasses both reset synchronisers.
Both pins must be held low in functional operation.

The shift simulation through every chain (``make scan-sim``) passed on these
netlists in the run of flat-07. Each chain returned its 128 bits
after exactly as many shift cycles as it has flops, with the polarity of
the table, and both chains of the tile alone passed too.

8 Power
=======

The cluster has one supply pair, VDD and VSS, at 0.63 V at SS, 0.7 V at TT
and 0.77 V at FF. Its supply pins are the M7 straps of section 3, 0.544 um
wide at a pitch of 5.4 um for each net, VDD and VSS alternating 2.7 um apart
over the whole core, tiles included. The grid of each level is shown in the following
table.

===== ====== ============================================ ======== ========
Level Layer  Use                                          Width    Pitch
===== ====== ============================================ ======== ========
tile  M1, M2 rails along the cell rows                    0.018 um 0.54 um
tile  M5     straps                                       0.12 um  2.16 um
tile  M6     straps, the tile's supply pins               0.288 um 4.32 um
top   M1, M2 rails along the cell rows                    0.018 um 0.54 um
top   M5     straps in the spine and channels             0.12 um  1.44 um
top   M6     straps in the spine and channels             0.288 um 2.16 um
top   M7     straps over the whole core, crossing the     0.544 um 5.4 um
             tiles' M6 straps, the cluster's supply pins
===== ====== ============================================ ======== ========

The chip feeds the cluster from its M8 straps where they cross the M7
straps of their net. The grid is sized for M8 straps that run east to west
every 50 um for each net, VDD and VSS 25 um apart, with vias to every M7
strap that they cross. The floorplan writes these feed points (VDD.vsrc and
VSS.vsrc in the floorplan stage's folder), VDD at y = 29.32 + 50 k um and
VSS at y = 54.32 + 50 k um from the die's south edge. A chip grid of at
least that density is assumed.

The static drop limit of 3% a rail is shared as 1% in the tile and 2% in
the top, because the drops of the two levels add. Sign-off computes each
level's drop with ideal supplies at the level's own supply pins, so the
drop of the chip's grid down to the M7 straps is not included, and must be
held within the chip's own budget. The grids of both levels are sized for
3 mW for each 256x64 SRAM and 2 mW for each 64x64 SRAM on top of the cells'
power, which is 20 mW a tile and 160 mW a cluster.

The measured drop and power of the sign-off runs of both levels are shown
in the following table. The cluster's power is that of the workload at TT,
with each tile counted at the power of its own run. ``make ir-sum`` adds the
drops of both runs, and the hand-off folder holds the sum as
reports/ir_drop.txt.

================================= ========== ======================
Figure                            Value      Run
================================= ========== ======================
static drop in the tile, VDD      0.484%     tile-16
static drop in the tile, VSS      0.447%     tile-16
static drop at the top, VDD       0.470%     cluster-14
static drop at the top, VSS       0.444%     cluster-14
sum, VDD                          0.954%     tile-16 and cluster-14
sum, VSS                          0.891%     tile-16 and cluster-14
power of the tile at the workload 51.69 mW   tile-16
power of the cluster with tiles   422.56 mW  cluster-14
================================= ========== ======================

The sign-off power of an SRAM is its own Liberty power at the workload plus
the allowance that the specification's limits add to it, 3 mW for each
256x64 and 2 mW for each 64x64 SRAM. The allowance covers the SRAMs'
typical-only views, and it makes up 20 mW of each tile's figure. The split
of the power at the workload is given in the following table. A chip's
power budget should take the SRAM rows as the allowance-bearing estimate
that they are, and the cell rows as computed from the extracted netlists.

============================================== ========== ==========
Part                                           Tile       Cluster
============================================== ========== ==========
SRAMs, Liberty power at the workload           19.28 mW   154.27 mW
SRAMs, allowance of the limits                 20.00 mW   160.00 mW
cells of the tile (clock tree included)        12.41 mW   99.27 mW
cells of the top (clock tree included)         ..         9.03 mW
total                                          51.69 mW   422.56 mW
============================================== ========== ==========

The tile's figures come from tile-16 (SRAM power 39.28 mW of 51.69 mW,
of it 2.68 mW in the clock), and the cluster counts eight tiles at that
figure (413.53 mW) and its own cells (9.03 mW) from cluster-14. Release 1.0 gave 51.73 mW and 422.85 mW,
of which 39.28 mW and 314.2 mW were SRAMs.

9 Hand-off folder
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
abstract/cgt_cluster.lef        the cluster's abstract (section 1)
abstract/cgt_cluster_CORNER.lib the cluster's timing views at SS, TT and FF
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

The cluster's LEF and Liberty are built by ``make cluster-abstract`` from
the final database, and ``make handoff`` copies them into the folder. No
sign-off run reads them, so the manifest gives their origin only.

The manifest checks that the GDS, the tile's LEF and Liberty and the SDC
files are those that sign-off judged, that the flat runs read the netlists
and SPEF of the folder and that the cluster GDS holds the tile's GDS and its
fill. Assembly fails when a source of either sign-off run has changed since
the run. With HANDOFF_ALLOW_STALE=1 the folder is assembled anyway and the
manifest lists the changed files.

10 Known limitations
====================

The limitations known at hand-off are listed below.

- Flat setup inside a tile reads below the tile's own run, because flat
  timing launches the path on the whole of the cluster's clock path
  (+21.5 ps in flat-05 against +57.8 ps in tile-14). In flat-07 the worst
  flat setup paths, +34.4 ps, lie at the top (noc_out_ready), so every
  path inside a tile has at least that much, against +61.3 ps in tile-16.
  The flat figure is the one that holds in the chip.
- Flat hold at FF is +2.8 ps on the east halo link's outputs, and the least
  tile port margin is 1.9 ps on input hold at FF (flat-07), against +7.8
  and 7.3 ps at release 1.0.
- The SRAMs (fakeram_256x64 and fakeregfile_64x64) are the kit's abstract
  models. They have no layout, so their cells are empty in the GDS and the
  chip must merge real macros with the same pins, and their timing views are
  typical only, so paths through them, their power and their drop are
  estimates.
- The cluster's Liberty views are of the functional mode only, and carry
  none of the path exceptions given with -to or -through. rst_n and
  reg_rst_n therefore appear as synchronous inputs with a setup arc to their
  clock, and the chip should treat both as asynchronous (section 6).
  scan_en and scan_mode carry no arc.
- The views hold no port driver, and their clock arrivals lie below those
  of section 2. The mean at the top's registers is 486.3 ps at SS and
  322.0 ps at FF in the views, against 515.3 ps and 341.9 ps in flat-07.
- No test patterns are handed over. The chains are checked by the shift
  simulation alone.
- No metal fill is inserted. The rows are filled with filler and decap
  cells.
- DRC at sign-off runs on sampled windows (42 of the tile's 208 windows in
  tile-16 and 390 of the top's 1,950 in cluster-14), and LVS traces metal
  and vias to the cells' pins without extracting devices, because the kit
  has no LVS deck.
- The static drop of each level is computed with ideal supplies at its own
  supply pins, so the drop of the chip's grid is not included (section 8).
