r34: every revision laid out again after the enable and reset-crossing mends
===========================================================================

Commit 973cdca's RTL mends two faults in every revision. Clearing ``CONTROL.enable`` now cuts the
detect pass under way, so no detect burst follows the write and the cut pass makes no decision
(bench check at the end of the sweep run, seen failing on the old RTL in all five revisions). A
reset now reaches another domain through two flops of that domain's clock, with a hold on each
side of the FIFO and budget crossings (run r32, ``make reset-check`` in every revision). The
third fault, a refused pick that uses one of its bank's two picks, is not mended (run r33).

A0, B0, C0 and D0 were laid out again from clean clones of commit 973cdca (A0) and dd2e1b1
(B0, C0, D0, whose layout inputs are the same), on 3 to 5 threads, with one GDS fill at a time
for A0 to C0 and one for D0. A1's ECO ran on A0's new database: change a took 1 spare gate and
change b 17 (``make eco-count`` passed). The flow's own figures:

========  ============  ===========
Revision  setup (flow)  hold (flow)
========  ============  ===========
A0        +0.980 ns     +0.074 ns
B0        +0.952 ns     +0.094 ns
C0        +0.929 ns     +0.080 ns
D0        +0.284 ns     +0.076 ns
========  ============  ===========

``make signoff SIGNOFF_ARGS='--record -j 4'`` on A0 ended ``SIGNOFF PASS`` with 29 checks passed
(setup +0.876 ns, hold +0.026 ns at the fast corner, 106.68 mW on the workload, IR drop 0.109%,
lines 99.65% and branches 98.56%, mutants 96.7% and 95%). Its figures are in
``runs/signoff.csv``. B0's run ended ``SIGNOFF FAIL`` on coverage, mutants, gatesim and goals,
all because the sweep run fails its one-bank rate window (336.2 cycles a pass against 320) on
the RTL and both netlists; that is the open refill fault, and its rows in ``signoff/pending``
cover only the bench. B0's recorded figures were not kept. C0's and D0's runs ended ``SIGNOFF FAIL``
with 24 checks passed each, on the same cause: their failing rate runs (C0's sweep run, D0's
cases run) leave coverage, mutants and gatesim failing, and C0's goals too. Every other check of
C0 and D0 passed, crossings and timing included. A1's sign-off was not run. ``runs/r34_netlists.sha256`` holds the
five synthesized netlists of these layouts, which ``make netlist-check`` now compares.
