..
   ---------------------------------------------------------------------------
   handoff-01.rst
   First hand-off folder of the signed-off cluster
   ---------------------------------------------------------------------------

===========================================
handoff-01: the hand-off folder, first build
===========================================

1 Run
=====

`make handoff` assembled build/handoff from the build of tile-14, cluster-12
and flat-05 at commit aa89894, whose design files are those of the runs.
The build itself came from a fresh clone on an empty build folder. It ran
no sign-off again, since the runs' input stamps matched, and took 15 s. Its
manifest begins::

   commit    aa89894a4390a8b5586993958983d2f3ebb88d77
   tree      clean
   sign-off  cgt_tile SIGNOFF PASS, cgt_cluster SIGNOFF PASS
   GDS, LEF, Liberty and SDC files are those that sign-off judged: checked by sha256 against each run's inputs
   sign-off inputs unchanged since the runs: yes
   flat timing read the netlists and SPEF handed off: checked in 5 runs, 10 level reads
   gds/cgt_cluster.gds: 8 instances of cgt_tile, the same outline, shapes and cells as the tile's own GDS, and 106467 filler and decap cells at the top

2 Contents
==========

The folder holds 41 files, listed in the following table by group.

============ ===================================================== =========
Folder       Files                                                 Size
============ ===================================================== =========
gds          cgt_cluster.gds (with the tile's), cgt_tile.gds       193 MB
abstract     LEF and Liberty at SS, TT, FF of cgt_tile and         13 MB
             cgt_cluster
netlist      sign-off's export of both final DEFs                  9 MB
spef         both levels at SS, TT and FF                          390 MB
sdc          func and shift of both levels                         27 kB
budgets      the tile's budget set, its derivation and margins    38 kB
timing       flat check, worst paths, every tile port by run      2.1 MB
clock        insertion and skew, every flop at SS and FF          11 MB
reports      fixed latencies, drop sum, pin table                  27 kB
============ ===================================================== =========

3 Not checked
=============

Sign-off extracts one set of RC rules for every corner, so the SPEF of SS,
TT and FF are the same file under three names. The folder was built in the
working checkout, not in the release run from a fresh clone of the release
commit, which has not run. The clock report counts the clk flops in func
mode; shift and the reg_clk flops are not in it.
