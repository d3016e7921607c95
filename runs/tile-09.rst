..
   ---------------------------------------------------------------------------
   tile-09.rst
   Sign-off runs of the tile and the faults they found
   ---------------------------------------------------------------------------

==================================================
tile-09: sign-off runs of the tile
==================================================

1 Run
=====

The tile was judged three times by the whole sign-off command: on the
layout before the fixes below (run A), on a layout rebuilt from synthesis
with the new port budgets, which register every tile output in the spine,
and the first fixes (run B), and on one with all of them (run C). Run B wrote
the tile's figures into the sign-off table of the runs. Run C was stopped by
hand after 26 minutes in its last check, the proof of the final netlist's
registers against the RTL, because the cluster's run needs the machine to
itself. It wrote no report, and its figures below are read from its own
timing and drop reports.

2 Faults and fixes
==================

Run A could not read the final netlist, so the gate-level simulation,
equivalence, RTL, structure, crossing, power and drop checks all stopped at
the same line::

   ERROR: Cannot add cell `\clk_sram_0' because a signal with the same name
   was already created

The twin leaf buffer of each SRAM clock pin had been given the name of the
net that it drives. The buffers are now named clk_sram_buffer_N and their
nets clk_sram_N. The same run found eight of those nets without parasitics,
for the same reason, and two slews just over the limit::

   slew/func/SS  halo_spine_tx_data[18] 0.2508 ns (at most 0.25),
                 hold6196/Y 0.2507 ns (at most 0.25)

Both lay behind the hold repair, which runs after the slew repair on global
routes. Slew is now repaired a second time after it. The port check failed
on scan_out[0], whose net carried the chain's last flop to the port and to
its own logic. The stitch now puts a buffer of its own in front of every scan
output.

Run B read the netlist and showed the fault that the names had hidden::

   fail macros: 2 of 594 macro inputs differ from the synthesised netlist:
        u_halo.u_ram.u_regfile/rclk, u_halo.u_ram.u_regfile/wclk

The halo register file's clock pins had been hung on the nearest leaf of the
FMA pipes' gated tree, so the file stopped with the pipes between sweeps.
The gate-level workload failed on it (reduction flit 0 wrong at 7818 ns), and
so did power and drop, which simulate that workload. A leaf is now taken
only where it hangs from the pin's own clock net through buffers alone, and
both pins now sit on a leaf of clk.

3 Figures
=========

The figures of the three runs are shown in the following table. Slack and
slew are sign-off's, on its own extraction.

================================== ============ ============ ============
Figure                             run A        run B        run C
================================== ============ ============ ============
placed cells                       32,498       32,556       32,533
setup slack at SS, ns              0.045        0.054        0.057
hold slack at FF, ns               0.004        0.007        0.008
slew violations at SS              2            0            0
nets without parasitics            8            0            0
ports without a buffer             1            0            0
checks failed                      11           6            1, 1 stopped
================================== ============ ============ ============

4 Not met or not checked
========================

Run C passed every other check, with these lines among them::

   PASS  equiv        6 of 6 items passed, 236 s
   PASS  gatesim      2 of 2 items passed, 896 s
   PASS  drc          3 of 3 items passed, 907 s
   PASS  ir           2 of 2 items passed, 1042 s
   FAIL  mutants      0 of 2 items passed, 1029 s

The static drop was 0.48% on VDD and 0.43% on VSS, within the tile's 1%
share. Two items stay open. The testbench catches 22 of 30 mutants (85%
required) and 13 of 20 control mutants (70% required), and the survivors
need new testbench cases. The RTL check of run B left 128 product
registers of g_pipe_1.u_fma_1 undecided while the macro pins differed, and
run C had not decided them when it was stopped. The equivalence check proved
every register of the same netlist. The check is to be run to its end, and
the FMA units listed as retimed if it still leaves them undecided. Both
items stand in the pending list.
