..
   ---------------------------------------------------------------------------
   bench-04.rst
   Register port repair: the cluster bench before and after
   ---------------------------------------------------------------------------

==============================================================
bench-04: register accesses across a core reset, STATUS at end
==============================================================

1 Faults
========

Two faults of the cluster top's register port were reported against the
interface specification (sections 2.1, 2.2 and 6).

A core reset cleared the core's acknowledge level whatever reg_req did, and
held the request synchroniser low. An acknowledge level raised just before
the reset was cut to a runt of a few clk cycles, which the reg_clk side
caught or missed by phase. Caught, reg_ack rose inside the reset; when the
core left reset with the request still high it performed the access again
and gave a second acknowledge with no request. Missed, the access was
carried out again on the reset registers. The bench's core_reset run raised
its in-flight access only after rst_n had fallen, so it never reached this
window.

STATUS.BUSY fell at the edge that registered the set pulse of DONE, and the
sticky bits took the pulse one edge later, so a read captured in that cycle
showed neither bit (0x00000018 in the report, then 0x00000518).

The repair (commit ed16e01) keeps the request synchroniser running through
a core reset, lets the access run only while the core is out of reset, and
lets the ack level fall only after the request. STATUS reads its sticky
bits with the cycle's set and clear pulses applied.

2 Tests
=======

Both tests were folded into existing runs, since the sign-off command
allows twelve bench runs (commit a24528a).

- core_reset ends with a TOL write whose rst_n fall is swept from 0 to 50
  clk cycles after reg_req rises, for resets of 12, 30, 60 and 200 clk
  cycles, in two passes one reg_clk cycle apart. Each request must get
  exactly one acknowledge and none may come without one. TOL must read the
  written value when the acknowledge came after the core left reset, or its
  reset value when it came by the fourth reg_clk edge after the fall.
- regs ends with eight solves that end in their drain (MAX_ITER 0, LIMIT).
  The reduction answer is moved one clk cycle at a time against a planned
  STATUS read, by bisection over advances of 0 to 255, so that reads land on
  both sides of the end one cycle apart. Every read must be BUSY alone
  (0x00000001) or DONE with LIMIT (0x00000500).

The monitor's rule follows the new text of interface section 6: from the
fifth reg_clk edge after rst_n falls until the core leaves reset, reg_ack
does not rise, and one that rose by the fourth edge stays high until
reg_req falls. The check that reg_ack never falls before reg_req now holds
through core resets.

3 Results
=========

The sign-off command's bench check was run on a copy of the repository
with the register port of commit 2510ff3 and on the repaired one:

====================== ================================== ==============
Run                    Before the repair                  After
====================== ================================== ==============
core_reset             fail: reg_ack high with no         pass
                       request (19), acknowledged inside
                       the reset with the write kept
                       (15), reg_ack fell before
                       reg_req (3)
regs                   fail: STATUS 0x00000000 with the   pass
                       answer 44 clk edges ahead of the
                       read
other ten runs         pass                               pass
====================== ================================== ==============

On the repaired port, acknowledges that came after the fall did so at the
fourth reg_clk edge at the latest, for all four reset lengths. Outside a
core reset, reg_ack rose at the fourth reg_clk edge after reg_req rose in
every access, and the host saw it at the fifth. The twelve runs take
17.8 s of simulation together (limit 40 s); core_reset is the longest, at
283 us. The clock gating check's eleven runs pass (`make gating-sim`), and
fail in core_reset and regs on the port before the repair.

The mutation draws of the cluster on the final bench (seed 1 from the
sign-off run cluster-17, seed 2 from its own run with --only bench,mutants)
are shown in the following table, beside bench-03's.

============================ ============ ============ =======
Draw                         bench-03     bench-04     Bar
============================ ============ ============ =======
cluster, seed 1              27 of 30     27 of 30     26
cluster control, seed 1      17 of 20     17 of 20     14
cluster, seed 2              28 of 30     28 of 30     26
cluster control, seed 2      19 of 20     19 of 20     14
============================ ============ ============ =======

4 Not checked
=============

Only TOL is written across the reset, so a write carried out both before
and after a reset but acknowledged once would pass for TOL, where a CMD or
STATUS write would act twice. Reads are not swept. Phases between the two
clocks come from the two passes and the clocks' drift, not from a sweep of
the sub-cycle phase, and zero-delay simulation has no metastability. The
monitor does not bound how long a held reg_ack stays high after reg_req
falls; the host's time-outs do. The other one-cycle windows of STATUS
(LINK_LOST at the end of a HALO or RESIDUAL sweep, START_PENDING handing
over to BUSY, XFER_BUSY at the end of a transfer) are covered by the repair
of the read, but no test places a read in them. The cluster draw of seed 3
was not run again.
