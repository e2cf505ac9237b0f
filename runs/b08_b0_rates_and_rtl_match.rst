b08: B0's rate windows, pass overlap and RTL match
==================================================

Three findings of run r20 were worked here: three rate goals missed in the sweep run, and
sign-off's RTL match reporting 27 scheduler registers as different. The RTL and bench are those
of commits e0d98dd, 7631db9 and 5f2a2eb. Bench figures are from ``make sim REVISION=B0
TEST=sweep`` unless said otherwise; sign-off's own bench run of the same sources follows in run
r22.

RTL match of the scheduler
--------------------------

Sign-off's RTL match compared the next state of each register of the routed netlist with that
of the register of the same name in the RTL, and found 27 that differ: the valid bits of the
held candidates and seconds of banks 0, 1, 3 and 4 in all three slots, and the merge stage's
three valid bits. Bank 2 and every other register matched, and the equivalence checker proved
the same netlist equal to the RTL.

The RTL as sign-off reads it keeps an unpacked array of single bits, such as ``logic
held_base_valid [BANKS]``, as one vector with bank 0 in its top bit: in the RTL that sign-off
wrote out, the merge stage selects bit 0 of ``held_base_valid`` when ``merge_bank`` is 4 and
bit 1 when it is 3. Synthesis names each register of the same array by its bank, and in the
routed netlist ``held_base_valid[0]`` is selected when ``merge_bank`` is 0. So registers were
paired across banks 0 and 4 and across 1 and 3, and bank 2 paired with itself, which is the
pattern of the 27. The next state of a held valid bit takes the sweep's valid bit of the same
bank, whose pairing showed the mismatch, and the merge stage selects by bank number.

The twelve arrays of single valid bits in B0's scheduler are now packed vectors, bit b for bank
b, so that both sides name each bit by its bank. A routed layout of that change, and the check
``signoff run ... --only rtl`` on it, found every register equal; the check then failed only
because its pending row covered nothing, and the row was removed. The other arrays of the
scheduler hold several bits an entry and were already paired right.

Transform between passes
------------------------

In the probe of run b07, the writer was idle about 23 cycles a one-plane pass: the transform
took no beat of a new pass until the writer had closed the last sub-block of the one before, so
its pipeline emptied between passes, and the sub-block times at the fetch took part of that
wait. The front now takes the next pass's beats as soon as the last beat of a pass is in, and
the writer keeps its own copy of the descriptor until it closes its pass (specification,
section Wavelet collection and intake).

==============================  =========  ======  =======
Figure (make sim)               Bound      b07     overlap
==============================  =========  ======  =======
refine1_subblock_cycles         <= 72      75.3    69.3
refine1_tile_cycles             <= 320     310.0   292.0
refine2_subblock_cycles         <= 96      97.3    93.6
sweep_refine_subblock_cycles    <= 96      100.0   102.6
sweep_detect_pixels_per_cycle   >= 1.172   1.249   1.497
==============================  =========  ======  =======

A probe over the bench's windows counted, for the one-plane window, 7,180 writes in 7,730
cycles before and 7,180 in 7,280 after; the writer's 100 idle cycles left are level-2 work in
flight at the close of a sub-block.

Rate windows beside the sweep
-----------------------------

The bench takes sub-block times from the first burst of each sub-block at the AXI address
channel, and tells encode bursts from detect bursts by address. Where a pass reads the tile
that the sweep is reading, the two streams can meet at one address, and the bench gave that
burst to the sweep. When the burst was the pass's, the two trackers traded places: the pass
was timed on the sweep's bursts for the rest of its tile. The figure of 102.6 came from two such
passes (tiles 10 and 11) timed at 204 to 206 cycles a sub-block, which is the detect floor's
pace, while the writer closed every sub-block of that stretch 96 to 101 cycles after the one
before. In sign-off's bench run, whose passes took the tiles in the sweep's order, the trade
lasted into every later tile: the window timed passes at 205 cycles a sub-block, then at 64
once the encode work had ended, and ended with 16 of its 24 passes.

The bench now leaves out each pass that shares its tile with the sweep at one of its bursts,
and counts it. A packet also undoes a trade: a tile is dispatched again only after its pass has
committed, so each packet of a tile follows the end of that tile's last pass, and a packet of a
tile whose pass the tracker has not seen end shows that the tracker has been following the
sweep. The two trackers then trade back, and the pass under way is left out. The window's line
gives both counts.

The sweep run also gained a window of eight one-plane passes beside the sweep, where the
transform could take the port in nearly every cycle, and checks in both windows beside the
sweep that detection got its floor of 5 beats in every 16 cycles, less the two bursts that its
account can hold. The figure sweep_refine_subblock_cycles is the slower of the one- and
two-plane windows, since the target holds for both, and every figure past its target now
fails the run as well as the goal.

::

    one-plane refinements, detect hold: 24 passes, 1596 encode and 0 detect bursts in 7280 cycles, 0 unmatched, 0 passes beside the sweep on their tile left out, 0 swaps undone
    FIGURE refine1_subblock_cycles 69.3
    FIGURE refine1_tile_cycles 292.0
    one-plane refinements, sweep running: 8 passes, 574 encode and 261 detect bursts in 3350 cycles, 0 unmatched, 0 passes beside the sweep on their tile left out, 0 swaps undone
    one-plane refinements, sweep running: 90.1 cycles a sub-block, 1.247 detect pixels a cycle
    two-plane refinements, detect hold: 24 passes, 1599 encode and 0 detect bursts in 9700 cycles, 0 unmatched, 0 passes beside the sweep on their tile left out, 0 swaps undone
    FIGURE refine2_subblock_cycles 93.5
    two-plane refinements, sweep running: 24 passes, 1598 encode and 757 detect bursts in 9690 cycles, 0 unmatched, 0 passes beside the sweep on their tile left out, 0 swaps undone
    two-plane refinements, sweep running: 93.2 cycles a sub-block
    FIGURE sweep_refine_subblock_cycles 93.2
    FIGURE sweep_detect_pixels_per_cycle 1.250

Sign-off's own bench run of the same sources (``signoff run ... --only bench,goals``) read
69.3, 292, 93.5, 92.9 (the one-plane window beside the sweep 89.8) and 1.327, with one pass left
out and one trade undone in each window beside the sweep.

Checks seen to fail
-------------------

* The bench before the fix is the bad input of the stream tracking: 102.6 under ``make sim``,
  and a window that ended with 16 of 24 passes in sign-off's bench run.
* A first version of the fix started each window with every tile's pass counted as ended, so a
  trade was undone only at a tile's second packet. In a build of sign-off's bench command, one pass was then
  timed on the sweep's bursts (205 cycles a sub-block) before the trade was undone, and the
  one-plane window beside the sweep read 104.2. A window starts from a pause, in which every
  pass has sent its packet, so each tile now starts with no pass ended, and the same run reads
  89.8.
* Mutant 95 of run r20 (a due detect burst no longer goes ahead of a ready encode burst), put by
  hand into a copy of the RTL, still passes the sweep run (89.9 and 93.4 cycles a sub-block,
  detection at 1.381 and 1.329 pixels a cycle), and also with the memory's latency cut to one
  cycle for the one-plane window beside the sweep (89.5 cycles, 1.381 pixels a cycle). The transform's FIFO keeps encode bursts from
  taking nearly every burst slot at the bench memory's latency, so detection keeps its floor
  without the priority. It stays a survivor; no test of the port shows the priority itself.

Not run
-------

* The figures at read latencies other than the bench memory's 6 cycles.
* A probe of the overlap on the workload run; the workload run passes with it.
