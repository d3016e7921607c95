..
   ---------------------------------------------------------------------------
   insertion-01.rst
   Clock insertion at SS judged without derates
   ---------------------------------------------------------------------------

===================================================
insertion-01: clock insertion at SS without derates
===================================================

1 Run
=====

The flat check judged insertion on each flop's arrival midway between early
and late. At the worst flop, the clock pin of the halo SRAM of u_tile_0, the
func run at SS gave a midway of 584.7 ps and a late arrival of 624.2 ps. The
late arrival lies 6.8% above the midway, more than the 5% derate of the
late side, so the midway was not the arrival without derates.

`make THREADS=4 flat-check` then read the same sign-off netlists and
parasitics of both levels with a seventh session, func at SS without
derates. The five existing sessions wrote the same reports as before, so
their figures are those of flat-05. The flat check ended::

   FLAT CHECK PASS

2 Cause
=======

The derates in force in the func session at SS were read back from the
timer's constraints and printed by the new session::

   derate read: set_timing_derate -early 0.9500
   derate read: set_timing_derate -late 1.0500
   derate read: set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
   derate read: set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
   derate read: set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
   derate read: set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
   derates in force: none

The first two come from the functional constraints of the cluster, on cell
and net delays, and the SRAM derates from the flat timing script. The
sign-off helper that the constraints source sets none. With all of them
removed, the halo SRAM of u_tile_0 is still reached at 573.9 ps early and
594.5 ps late. The timer takes a larger wire load on the late side than on
the early side of the same net (2.69 fF against 2.08 fF at the clk port,
16.69 fF against 16.12 fF at the entry buffer's output), so early and late
differ by up to 23.5 ps at one flop without any derate. The midway
therefore lies 9.8 ps below the late arrival without derates.

3 Fix
=====

The new session removes every derate with unset_timing_derate after the
constraints are read and writes the early and late arrival at all 68,957
clock pins of clk, the same pins as the func run's clock report. The check
judges the late arrival of that report against the limit of 600 ps. It
fails when the report is missing, incomplete or holds an unparsed line,
when it states a derate in force, and when it lists other flops than the
func run at SS. Skew stays judged on the midway arrivals in func at SS and
FF. Insertion at FF is shown but no longer judged, because the limit holds
at SS (jayapura-cgt cluster: specification, section 8.3, Clock).

4 Results
=========

The clock figures of func at SS are shown in the following table. Before
the change the midway was judged, and after it the late arrival without
derates.

=================================== ============ ============ ==========
Figure                              before       after        Limit
=================================== ============ ============ ==========
insertion, late without derates     ..           594.5 ps     600 ps
insertion, midway with derates      584.7 ps     584.7 ps     ..
insertion, late with derates        624.2 ps     624.2 ps     ..
skew, midway with derates           44.2 ps      44.2 ps      100 ps
skew, late without derates          ..           46.2 ps      ..
flops late over 600 ps, no derate   ..           0            0
=================================== ============ ============ ==========

The latest flop is the same under all three figures. Every tile and the
top stay within the limit, and the latest arrival without derates of each
group lies between 579.0 ps (u_tile_7) and 594.5 ps (u_tile_0). The summary
gives::

   figure     status       ps  arrival                level     flop
   insertion  judged    594.5  late, without derates  u_tile_0  u_tile_0/u_halo.u_ram.u_regfile/rclk
   insertion  shown     584.7  midway, with derates   u_tile_0  u_tile_0/u_halo.u_ram.u_regfile/rclk
   insertion  shown     624.2  late, with derates     u_tile_0  u_tile_0/u_halo.u_ram.u_regfile/rclk
   skew       judged     44.2  midway, with derates   -         u_spine_plane_0.stage_out[59]$_DFF_P_/CLK to u_tile_0/u_halo.u_ram.u_regfile/rclk
   skew       shown      46.2  late, without derates  -         u_spine_scalar_3.stage_out[55]$_DFF_P_/CLK to u_tile_0/u_halo.u_ram.u_regfile/rclk

`make check-demos` ran the check on a copy of the report with the first
flop of the top raised to 605 ps, and on a missing report. Both failed as
they must::

   DEMO flat insertion: failed as it must, exit 1: flat_insertion: insertion without derates 605.0 ps at u_collector.captured[0]$_DFF_P_/CLK, 1 flop over the limit of 600
   DEMO flat insertion, report missing: failed as it must, exit 1: none: no clock arrival without derates, insertion not judged

5 Not checked
=============

The margin to the limit is 5.5 ps. The ir-sum demonstration could not run
in this build, which held no sign-off report of either level, so
`make check-demos` ended with 1 of 10 checks not run. The other nine
failed as they must. The SRAMs' clock pins are judged at the pin, without
the delay inside the macro, and their views are typical only. The reg_clk
flops are not counted. The specification (jayapura-cgt cluster:
specification, section 8.3) and the clock report of the hand-off still
describe insertion as the midway arrival.
