b10: a test for B0's mutant 29
==============================

Run r24 left scheduler mutant 29 alive in B0's full draw (28 of 30, where release 1.0 catches
29 of 30). The mutant keeps bit 1 of bank 1's picture use count at 0, so that after the bank's
two picks of a sweep the count returns to 0 and the merge offers the bank's candidate again. The
dispatch refuses a tile whose entry changed since the sweep read it, so the mutant shows at the
port only when the offered tile's entry is unchanged, which an AXI error on its refinement gives.
The refill screen's phase does this for bank 3 (tile 1,536), and run b09 found no such phase for
bank 1, whose full-height passes outlast the sweep. This run adds one, on a screen of its own.
The change is in commit 991d6f9, in ``tb/pxe_tb_b0.svh`` only, which A0's and A1's benches do
not include.

The new phase
-------------

The geometry run ends with a screen of 60 x 8.5 tile rows (540 tiles), whose last row of half
tiles, 480 to 539, holds all of bank 1's tiles, so that bank 1's passes take about 148 cycles
from start to start, as bank 3's do on the refill screen. As there, bases go out at plane 10,
tiles 512 and 513 at plane 9 with stamp 0 and the later tiles one interval younger, and after 63
more budgets the picture refinements are released. Tiles 512 and 513 go first, as bank 1's
candidate and second, and tile 0 must follow them. Tile 512's refinement meets an AXI error.

A first version had tiles 510 to 513 lead, as bank 3's phase has 1,534 to 1,537, and no other
change. The correct design refined tile 512 fifth, after 513: a sweep that had started before
tile 512 was claimed still held it as the candidate, ended after tile 512's entry was put back,
and offered it again, as the specification allows. The premise of the check failed, and the
check failed with it. The version kept makes that impossible: the memory holds tile 512's read
data for 460 cycles after the failed beat, so that its fetch ends only after every sweep that
read it before its claim has ended (a sweep took 528 cycles with no picks and up to 552 with
picks in these runs). Each such sweep offers tile 512 while its pass is still open, and the
dispatch refuses it. Tile 513 is claimed when the fetch frees, and tile 512's entry is put back
about 86 cycles later. A bank that offered its candidate again after its two picks then has tile
512 accepted at the end of tile 513's fetch, unless a sweep ends in between.

Traces of the picks, copies and commits in the project's simulator, for one release:

=============================================  ===================  ===================
Event (ns)                                     correct design       mutant 29
=============================================  ===================  ===================
tile 512 claimed                               1,636,885.7          1,636,885.7
sweep ends (read 512 before its claim)         1,640,927.8          1,640,927.8
tile 512 offered again, refused                1,641,970.1          1,641,970.1
tile 513 claimed                               1,642,046.4          1,642,046.4
tile 512's entry put back (error commit)       1,642,775.2          1,642,775.2
tile 512 claimed again                         --                   1,643,300.6
next sweep ends                                1,645,529.2          --
tile 0 claimed                                 1,645,724.1          later
=============================================  ===================  ===================

Where the release falls
-----------------------

The bench cannot see the sweeps, so the phase was run with the release of the picks delayed by
0 to 540 core cycles in steps of 30: 19 runs each, in the project's simulator, with the phase run
alone from a test entry made for the probe and not kept.

=========  ===================================  ==========================================
Hold       correct design                       hand copy of mutant 29
=========  ===================================  ==========================================
300        fails at delay 0 (512, 513, 512);    not run
           other delays not run
400        19 of 19 pass                        not run
460        19 of 19 pass                        caught at 0 to 270 and 510 to 540 (12 of 19)
520        19 of 19 pass                        caught at 0 to 210 and 510 to 540 (10 of 19)
=========  ===================================  ==========================================

With a hold of 300 cycles tile 512's fetch ended before the sweep that read it before its claim,
and the correct design refined it again, as described above. The mutant escapes where a sweep
ends within about 150 cycles after tile 513's claim, or twice during tile 512's fetch, so a
longer hold narrows the range that shows it. The phase keeps a hold of 460 cycles and a delay of
120, in the middle of the range that shows the mutant, which wraps from 510 round to 270. This
rests on the release's place against the sweeps, which the phases before it and the register
port's clock set; the screen starts with a reset, so earlier phases change it only through the
register port's clock phase.

Results
-------

=======  =======================================  ==========================================
Mutant   project's simulator, geometry run        sign-off's mutant bench (r22's draw)
=======  =======================================  ==========================================
none     pass (order 512, 513, 0)                 pass (order 512, 513, 0)
29       caught: 512, 513, 512                    caught: 512, 513, 512
110      not run                                  survives (bank 3's base second; time only)
=======  =======================================  ==========================================

Sign-off's mutant bench was built again from run r22's draw with this bench and run with the
check's arguments. The geometry run grew from 12.1 to 13.8 ms of simulated time; ``make sim
REVISION=B0 TEST=geometry`` passes. Sign-off's own mutant and bench checks on this bench are
run r25.

What is left
------------

* Mutant 110 lets bank 3's base second be an entry that is not pending. The dispatch refuses
  it, the bank counts two picks, and its pending second goes one sweep later. A tile of another
  bank that ranks between the two would go first in both designs, so the order of bases stays
  the design's; only time differs (run b09).
* Mutant 13, as in A0 (run b04).
* The new check catches mutant 29 only where the release falls, as measured above. A change of
  the half-row phase's timing can move it out of that range without any check failing; the
  probe above is the way to see it.
