r33: refused picks and the one-plane rate on a loaded bank
=========================================================

A scan sweep runs while the slots are still refilled from the held set of the sweep before. It
can read a tile as eligible that the held set picks after the read, and the copy at the sweep's
end then leads with that tile. The dispatch's compare-and-set refuses the pick, but the pick has
already advanced the bank's use count, so the bank's two picks of the sweep go partly to stale
entries. Where the bank's tiles are the oldest, its blocker then wins the merge and the slot
stays empty until the next sweep. This shows once the ages of the refined tiles have spread.

The bench now measures it, and the RTL is not mended in this run.

Bench
-----

* The sweep run of B0, C0 and D0 ends with a 60 x 9 screen whose bank 0 tiles are text and the
  rest flat. Bases go out while detection classifies the text tiles, then a budget of 0x0200
  every 200 clk_net cycles (below the high watermark) refines the text tiles alone, under
  detect_hold. The figure is the slowest of 12 windows of 48 passes, checked against 320 (B0's
  target for refine1_tile_cycles). A sweep reads 512 addresses on any display of 512 tiles or
  more, so the screen keeps the sweep of a 60 x 38 screen with a quarter of its bases.
* D0's cases run builds the first 12 tile rows of the 2560x1600 screen as text and the rest flat,
  and takes ``FIGURE large_refine1_tile_cycles`` as the slowest of 20 windows of 96 passes, every
  changed tile refined twice, with a budget of 0x0200 every 200 clk_net cycles. After the windows
  CLASS is set to 1,023 edges, so that no tile is text, because the refresh check that follows
  expects bases alone.

Both checks fail on the present scheduler (sign-off's bench, Verilator):

=========  ===========  ==========================================================================
Revision   Run          Windows, cycles a pass
=========  ===========  ==========================================================================
B0         sweep        292.0 292.0 292.0 293.9 292.0 292.0 292.0 293.2 331.0 337.8 295.8 295.1
C0         sweep        as B0
D0         sweep        292.0 in all 12 windows (bank 0 of D0 holds 135 tiles, a sweep of 135)
D0         cases        292.0 292.0 292.0 292.0 298.0 306.1 322.1 301.0 312.0 366.1 385.3 416.6
                        410.9 403.2 404.6 454.6 463.4 443.7 474.5 418.9
=========  ===========  ==========================================================================

A probe bound into the scheduler (not kept) counted the dispatch results of a 9-window version
of the B0 run: no refusal in the 292-cycle windows and 2 to 16 in every 48 results in the slow
ones. The project's simulator gives the same picture for B0's run alone (``make sim REVISION=B0
TEST=one_bank``): 292.0 in the first seven windows, then 303.8, 324.7 and 341.2.

The mend tried
--------------

Two cycles after a claim, the sweep dropped the claimed tile from its candidates: a candidate
gave way to its second, and later reads filled the second. B0 and C0 then read 292.0 in all nine
windows of the one-bank run with no refusal. It was not kept, because it loses the exact refill:
the entry that ranked third before the claim is gone, and a later read takes its place. The
geometry run failed with "60 x 38 tiles: base of tile 162 sent before tiles of lower index", and
the axi run failed an assertion of the change (no scan result in the cycle of the drop). A held
set of two entries a bank cannot give two useful picks once one of them is stale, and keeping
the order exact needs the third entry or a blocker at the candidate's key.

Run times
---------

Wall times of the changed runs in sign-off's ``--only bench`` (Verilator, one thread each):

=========  ===========  ==============  ==============
Revision   Run          before          after
=========  ===========  ==============  ==============
B0         sweep        1.9 s (1 ms)    12.7 s (6 ms)
C0         sweep        not measured    19.3 s (6 ms)
D0         sweep        8.4 s (2 ms)    33.6 s (7 ms)
D0         cases        57.5 s (11 ms)  69.4 s (19 ms)
=========  ===========  ==============  ==============

B0's before and D0's both ways come from sign-off runs alone, B0's and C0's after from three
sign-off runs side by side. In all, B0's twelve runs took 59 s, C0's 130 s and D0's 207 s (188 s
before), above the 40 s that sign-off notes for gate-level and mutant runs. D0's cases run grew
from 11 to 19 ms of simulated time, so if its gate-level time scales with it, the 20 minutes of
run r30 become about 35 of the 40 that ``patience = 2`` allows. B0's and C0's sweep runs grew
from 1 to 6 ms, and C0's geometry run already passes the 20-minute time-out at gate level.

What failed or was not checked
------------------------------

* The fault is not mended. The three bench rows and D0's goal stand in the pending list.
* While the sweep run fails, sign-off takes no figure from it, so B0's and C0's rate goals find
  no figure at a full sign-off.
* Gate-level runs, coverage and mutants were not run. The half-row phase of the geometry run,
  which catches B0's mutant 29, rests on a sweep offering a claimed tile again, so any mend that
  drops claimed tiles must be checked against it.
* A0's and A1's benches pass at sign-off's ``--only bench`` (17 of 17 items each), since the shared
  testbench file changed. B0's and D0's other runs print what they printed before.
