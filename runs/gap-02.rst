..
   ---------------------------------------------------------------------------
   gap-02.rst
   Tile port margins from the eco stage to flat timing, release 1.1
   ---------------------------------------------------------------------------

========================================================
gap-02: tile port margins on the release 1.1 layout
========================================================

1 Run
=====

The margins that the top's eco stage keeps on tile ports (specification,
section 4.6.1) were measured at FMA_PIPES = 2 (gap-01) and carried to three
pipes. This run measures the losses again on the release 1.1 layout, at
the three levels of gap-01, each against the same budgets:

a. the eco stage's own reports, on the layout tool's extraction with the
   tile's views
b. the top with the tile's views on sign-off's extraction
c. flat timing of both levels' sign-off netlists on sign-off's extraction

The tile is that of tile-15 (commit aed92c8). The top is the build of
commit 152b476, whose placement and tree the signed-off top of cluster-13
keeps; cluster-13's route stage spaces the far halo constant wires and
sizes their buffers, which no tile port timing reads. The commands are
those of gap-01, run on the sign-off command's netlists and parasitics of
that build (tile_port_margins.tcl and flat_port_margins.tcl at FF and SS,
flat timing in func at FF and SS, then scripts/port_gap.py).

2 Results
=========

A loss is the margin at the earlier level less the margin at the later one,
so a positive loss is margin spent. Each group gives the mean, the worst
loss and the standard deviation over all pins of the class in all eight
tiles, in ps; min a, b and c are the least margins at each level. The hold
losses at FF, as port_gap.py printed them::

   class       dir check  pins a-b mean  worst    sd  b-c mean  worst    sd  a-c mean  worst    sd   min a  min b  min c inside   flat
   noc         in  hold    616      2.7    4.8   0.7       1.6    3.0   1.6       4.3    7.0   1.8    12.0    8.5    6.4      0    6.4
   halo_tile   in  hold    544      1.0    6.1   1.1       0.8    5.3   2.8       1.8    8.2   2.7    15.7   14.9   12.7      0   12.7
   halo_spine  in  hold    272      1.7    3.1   0.6       3.3    4.6   0.7       5.0    7.6   0.9    50.4   48.9   46.1      0   46.1
   scalar      in  hold    520      2.9    7.2   1.3       2.1    3.1   0.4       5.0    8.6   1.4    13.7    9.5    7.1      0    7.1
   control     in  hold     56      2.8    4.6   0.9       1.5    3.5   1.1       4.4    7.1   1.5    12.6    8.0    5.8      0    5.8
   scan        in  hold     16      3.5    5.1   1.0     -20.5  -19.0   1.3     -17.1  -14.5   1.2    12.9    9.2   28.2      0   28.2
   noc         out hold    520     -1.5    0.2   0.9      -9.7   -2.2   1.8     -11.2   -3.0   2.0     5.0    7.1    9.7     27    9.7
   halo_tile   out hold    544     -0.7    1.2   1.0      -8.5   -0.6   6.6      -9.2    0.2   6.4    37.1   36.6   40.7      0   40.7
   halo_spine  out hold    272     -0.3    1.1   0.5      -2.1   -0.2   0.7      -2.4   -0.4   0.9    75.1   75.9   79.8      0   79.8
   psum        out hold    520     -2.0    2.4   1.6      -3.0   -2.2   0.5      -4.9   -0.4   1.8    13.0   15.3   18.4    227   18.4
   control     out hold    160     -1.2    3.4   1.3      -2.8   -2.1   0.4      -4.0    0.6   1.5     5.0    6.2    8.7      0    8.7
   scan        out hold     16     -7.6   -3.9   2.3      12.9   19.8   6.3       5.3   14.9   7.5    43.5   47.4   38.3      0   38.3

The setup losses at SS::

   class       dir check  pins a-b mean  worst    sd  b-c mean  worst    sd  a-c mean  worst    sd   min a  min b  min c inside   flat
   noc         in  setup   616     -3.4    0.7   1.4      -3.5    3.6   1.5      -6.9    4.2   2.0   125.6  133.4  139.7      0  139.7
   halo_tile   in  setup   544     -0.4    6.3   2.8      -5.0    5.1   3.6      -5.4    5.7   3.3   298.6  297.8  301.2      0  301.2
   halo_spine  in  setup   272     -2.1    4.9   1.4      -7.8   -2.2   1.6     -10.0   -1.9   2.3   287.4  290.1  297.4      0  297.4
   scalar      in  setup   520     -4.2    1.3   2.1      -3.9   -0.5   0.6      -8.1   -2.4   2.2   185.8  188.1  191.7      0  191.7
   control     in  setup    56     -3.9   -0.9   1.5      -3.4   -1.1   1.1      -7.3   -3.4   2.1   200.8  207.1  211.3      0  211.3
   scan        in  setup    16     -6.6   -4.7   1.2      23.7   25.7   1.6      17.1   20.2   1.6    54.7   61.7   36.6      0   36.6
   noc         out setup   520      2.1    3.8   0.9      12.4   18.6   2.2      14.6   21.6   2.4   314.6  312.8  309.1      0  309.1
   halo_tile   out setup   544     -0.1    5.2   1.5      10.7   25.4   7.3      10.6   27.5   7.4   415.4  414.0  409.1      0  409.1
   halo_spine  out setup   272     -2.1    0.3   0.8       3.1    7.2   1.7       1.0    6.0   1.9   381.1  383.3  380.0      0  380.0
   psum        out setup   520      1.6    8.9   2.5       4.5    7.2   0.6       6.1   13.3   2.8   276.5  280.0  276.3      0  276.3
   control     out setup   160      0.3    5.0   2.4       4.3    6.2   0.5       4.6    9.9   2.6   196.4  200.7  196.9      0  196.9
   scan        out setup    16      4.1   10.5   2.3     -22.3  -12.8   9.5     -18.2   -9.2   9.8   143.0  139.4  152.2      0  152.2

Every class keeps a positive hold margin in flat timing. The least are
5.8 ps on control inputs, 6.4 ps on NoC inputs and 7.1 ps on scalar
inputs. The column "inside" counts outputs whose worst flat path stays
inside the tile (27 NoC and 227 partial-sum outputs); the tables count the
paths through the pin.

3 Margins
=========

The losses against the margins that the eco stage keeps are given in the
following table. The rule of section 4.6.1 keeps the worst loss plus the
larger of 5 ps and one standard deviation.

================================== === ========= ========= ========== ======
Class                              Dir Hold loss Kept now  Rule gives Min c
================================== === ========= ========= ========== ======
NoC lanes                          in  7.0 ps    12 ps     13 ps      6.4 ps
halo to next tile                  in  8.2 ps    12, 7 ps  14 ps      12.7 ps
halo across spine                  in  7.6 ps    9 ps      13 ps      46.1 ps
scalar broadcast                   in  8.6 ps    14 ps     14 ps      7.1 ps
control                            in  7.1 ps    12 ps     13 ps      5.8 ps
scan in func                       in  -14.5 ps  5 ps      5 ps       28.2 ps
NoC lanes                          out -3.0 ps   5 ps      5 ps       9.7 ps
halo to next tile                  out 0.2 ps    5 ps      7 ps       40.7 ps
halo across spine                  out -0.4 ps   5 ps      5 ps       79.8 ps
partial sums                       out -0.4 ps   13 ps     5 ps       18.4 ps
control                            out 0.6 ps    5 ps      6 ps       8.7 ps
scan in func                       out 14.9 ps   5 ps      23 ps      38.3 ps
================================== === ========= ========= ========== ======

The input losses are 7 to 9 ps on this layout, below those of release 1.0
at three pipes (9.7 to 11.6 ps on NoC, scalar and control inputs), from
which the margins now kept were set. The margins kept fall short of the
rule by 1 ps on NoC and control inputs, and on the halo and scan classes
by more, but flat timing leaves every pin of those classes at 5.8 ps or
more. The halo and scan classes take no pads, since their pins meet the
budgets with room.
Partial sums keep 13 ps against a loss of -0.4 ps, and could keep 5 ps,
which would take fewer pads on tile outputs. The margins were not changed
for this release.

4 Not checked
=============

TT and the shift mode were not measured. A rebuilt layout moves the losses
by a few ps; the allowance of the rule covers that, and this release keeps
less than the rule on the input classes named above.
