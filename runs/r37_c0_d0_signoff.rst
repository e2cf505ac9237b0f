r37: C0's and D0's sign-off on their layouts of run r36, with longer time-outs
===============================================================================

Run r36 left C0 and D0 without a passing sign-off: C0's gate-level geometry runs, and D0's
geometry and cases runs, gave no verdict within the tool's time-outs, and C0's RTL match failed
in its full run only. This run signs both off again on the same layouts, with the sign-off
configurations of commit 1803219 (C0 ``patience = 4``, D0 ``patience = 5``).

Layouts
-------

The new checkout's file dates made the final stage run again from run r36's routed databases
(``11_repair.odb``, unchanged), followed by the GDS merge and fill, on four threads. Sign-off's
figures of C0 equal run r36's to the last digit (setup +0.854 ns, hold +0.067 ns, 72.88 mW, IR
drop 0.123%, 62,564 logic cells), so the rebuilt files are r36's layout.

Run r36's record gave C0's flow figures from the detailed route before the routed repair (setup
+0.475 ns, hold +0.096 ns); after the repair, which resized five cells of the scan enable's tree,
the final stage reads setup +1.077 ns and hold +0.097 ns. The record now gives the final stage's.

Gate-level speed
----------------

At gate level the final netlists of C0 and D0 simulate at 4.3 to 5.9 us of a run a second,
against 80 to 100 for their synthesized netlists and about 120 for B0's final netlist. A profile
of C0's final bench (reset_reg run) spends nearly all its time in the simulator's active-region
evaluation: the compiled model of C0's final netlist has 174 such functions (D0's 168), against 6
for C0's synthesized netlist and 4 for B0's final netlist. The cause in the netlists was not
found. In this run D0's cases runs took about 3,100 s each on the final netlist and its geometry
runs about 1,900 s; C0's geometry runs about 2,800 s.

Sign-off
--------

=========  ==============  =======  =========  =========  ========  ========  ============  ================
Revision   Verdict         Checks   Setup      Hold       Power     IR drop   Lines, br.    Mutants, control
=========  ==============  =======  =========  =========  ========  ========  ============  ================
C0         SIGNOFF PASS    29       +0.854 ns  +0.067 ns  72.88     0.123%    100, 99.33    27/30, 16/20
D0         SIGNOFF FAIL    27       +0.128 ns  +0.028 ns  82.47     0.236%    100, 99.67    27/30, 17/20
=========  ==============  =======  =========  =========  ========  ========  ============  ================

Power is on the workload at the typical corner in mW; lines and branches covered in percent.
Excerpts: ``runs/r37_c0_signoff_excerpt.txt`` and ``runs/r37_d0_signoff_excerpt.txt``.

* C0's first run failed one check only: its gate-level runs all passed (24 of 24), but the
  pending row for them was still in ``signoff/pending`` (its removal had not been written before
  commit 1803219), and sign-off fails a row under which nothing fails. The RTL match passed in
  that full run (7 of 7); its read of the RTL took 51 minutes there. After commit f2ca463 lifted
  the rows, a second full run (``-j 10``) ended ``SIGNOFF PASS`` with 29 checks, and
  ``runs/signoff.csv`` holds its figures. Survivors 13, 28, 29, 91, 104, 105 and 108, those of
  run r36.
* D0's run, started beside C0's first, failed two checks. Its gate-level runs all passed (24 of
  24, the cases runs with the large-display window among them), but the same stale pending row
  failed the check, since sign-off reads the pending list at a run's start. Its goals check
  failed on the die: 4,928,910 um2 against D0's outline goal of 4,875,000. The floorplan sizes
  the core from the synthesized cell area at 53% starting utilization, and D0's cells grew with
  the refill copy (1,217,012 um2 of cells at the floorplan), so the outline grew from run r30's
  4,685,107 um2 in the layouts of runs r35 and r36 without this being seen, since those runs
  did not reach the goals check. Every other check passed: setup +0.128 ns, hold +0.028 ns,
  82.47 mW, IR drop 0.236%, 58,705 logic cells, the large-display window 292.0 cycles a pass.
  Survivors 13, 27 and 29, and control 91, 98 and 105. The goal's miss is a row in
  ``signoff/pending``; D0's figures in ``runs/signoff.csv`` are this run's.
