..
   ---------------------------------------------------------------------------
   cluster-11.rst
   Second build at three pipes, stopped at its electrical check
   ---------------------------------------------------------------------------

==========================================================
cluster-11: port wires across a 133 um tile, run stopped
==========================================================

1 Run
=====

Both levels were rebuilt from a fresh clone at commit f78c259 with the fixes
of tile-13 and cluster-10, and `make signoff` judged them side by side. The
top's run was stopped after its first checks had failed, and the tile's with
it, since the floorplan was then changed. The top's electrical check read::

   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 11 pins over; worst load_slew13383/A 0.2659 ns (at most 0.25), port_buffer7805/A 0.2603 ns (at most 0.25)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_addr[9]

The 37 ps skew and the balanced means of the trial build were confirmed at
the final stage, and the entry rows held only the clock's entry buffer.

2 Causes and fixes
==================

Ten of the eleven slew misses were the first cells behind NoC inputs on the
south edge and register port inputs on the north edge (noc_in_data[4],
reg_addr[15], reg_wdata[1] and others). Their wires cross a whole tile, 133
um tall, and about 137 um long they reached the spine at up to 266 ps at SS
from the chip's BUFx2, against the 250 ps of the constraints. There are no
rows over the tiles or in the margins to buffer them, so the tile took its
54% area in a lower, wider outline: 151 x 125 um, and the cluster 648 x 308
um (aspect 2.10), which cuts those wires by about 8 um (commit 3249b4f). The
eleventh, a far-edge pin of u_tile_2, was 1.3 ps over.

The place stage had buffered reg_addr[9], but a later setup repair moved a
gate of the register port onto the pin's net itself. A pin's net that gets
a port buffer is now held (do not touch) with that buffer alone (commit
4da67f3).

3 Not checked
=============

The tile's run, the top's DRC, mutation, levels and gate-level checks, and
flat timing did not run on this layout.
