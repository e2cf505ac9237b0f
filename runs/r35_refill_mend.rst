r35: the refill mend of B0, C0 and D0, laid out again and signed off in the working build
=========================================================================================

Commit bbdeadc mends the refill fault of run r33 in B0's, C0's and D0's schedulers. A scan
sweep runs while the held set of the sweep before still gives picks. It read as eligible a held
tile that was picked after the read, the next copy led with that tile, and the dispatch's
compare-and-set refused the pick while the pick still advanced its bank's use count.

The mend
--------

* A held entry that was still unused when its read was granted stays out of the sweep's
  candidate and second. Its key as read is carried with it, and dropped if the entry is used
  before the copy.
* The read's grant is 7 cycles before its aged stage. Each slot keeps its latest advance (bank
  and entry) for 7 cycles, so an entry that a read in flight saw unused counts as unused at the
  read even when it was picked since. A slot is picked at most once in 9 cycles.
* The copy ranks, for each bank and slot, the candidate, the second and the carried entries
  still unused, by key and then by the lower address, and copies the best two. Its five
  comparisons are registered a cycle after the sweep's last read, and the copy waits for them and
  for a cycle without a pick.
* The copy empties the three slots, which its merge reloads, so every pick uses a leading entry
  of the held set in place.
* Assertions: the grant-to-aged latency is 7 cycles, every pick advances its bank, and no slot
  advances twice within 7 cycles. None fired in any bench run of the three revisions.

Synthesis grows B0's scheduler from 12,720 cells and 2,431 flip-flops to 24,479 and 3,118
(B0 in all 56,109 to 67,986 cells; C0 67,059; D0 62,894), mostly the copy's 75 comparisons of 29
bits and the carried keys. Synthesis gives the same netlists on 4 and 8 threads; their SHA-256
sums are in ``runs/r35_netlists.sha256`` with A0's and A1's of run r34.

A first version registered the address compares of the held entries in the scan pipeline; the
second, kept, compares them at the aged stage, so that no register of C0 or D0 clocks on every
scan read.

Bench
-----

The refill screen's two changes of the base flow (the base plane before ``lead_first`` and the
budget after ``lead_last``) now wait for the first burst of the pass of the tile before the
change and then pause, instead of waiting for its packet. With the mend the next pass often
started before that packet arrived, so tile 1,534 went out at plane 10 and tile 1,538 before the
budget, and three order checks of the geometry run failed on the mended design. A check now fails
if a base follows that pass. The lead tiles are therefore ``lead_first`` to ``lead_last`` in
every revision, and D0's ranking across banks is B0's (1,533, 1,538, 1,534), where D0 had its own
expectations for the slipped boundary.

Sign-off's bench (Verilator), before and after, cycles a pass:

=========  ===========  =======================================================================
Revision   Run          Windows after the mend
=========  ===========  =======================================================================
B0         sweep        292.1 292.0 292.0 292.0 292.0 292.0 292.0 292.0 292.0 292.0 292.0 292.0
C0         sweep        292.0 in all 12 windows
D0         cases        292.0 292.0 292.0 293.4 301.3 294.9 296.6 326.8 294.0 292.9 292.0 292.0
                        292.1 296.5 301.3 294.9 296.6 326.8 294.0 292.9
=========  ===========  =======================================================================

Before the mend the slowest windows read 337.8 (B0, C0) and 474.5 (D0), run r33. The
project's simulator gives 292.1 for B0's one-bank run and 322.0 as D0's slowest window.

D0 still misses 320. A probe bound into D0's scheduler (not kept) logged every pick, copy and
refusal of the cases run in the project's simulator: one refusal in 1,925 picks (a tile that
change detection had set pending). The slow windows come from blockers. Most sweeps give three or
four picks spread over the four banks; where the oldest tiles gather in one bank, that bank
gives its two picks and its blocker, at its second's key, then wins the merge against the other
banks' younger tiles, so the slot stays empty until the sweep ends (about 700 cycles). The
picks show two interleaved fronts of similar ages, and tiles of bank 3 left behind by a sweep
that ends after three picks become such a gathering a round later. It repeats at the same place
in both rounds of the region. Deeper candidate lists or a tighter blocker would be a change of
the refill's design and were not tried.

Mutants
-------

Sign-off's function run on B0 alone (``--only lock,design,bench,mutants -j 2``) passed: 27 of 30
and 15 of 20 (release 1.1 of B0: 29 of 30 and 19 of 20). Survivors: 13 (a synchronizer flop
never reset, as in A0), and in the new logic 27 (the copy's second valid when only a carried
candidate is left), 28 and 105 (bits of the picture slot's use counts of banks 3 and 4), 91 (the
lower half of the text candidate's compare), 104 (the base slot's advance inverted), 108 (the
carried base key loaded on the wrong reads) and 109 (the picture slot's advance window). Each of
27, 28, 105 and 109 can only make a pick of a stale or ineligible tile, which the dispatch
refuses, and 108 can only reorder bases of equal-looking keys; no port-level test was found for
them. Mutant 104 puts every bank's base slot at its blocker two cycles after a copy: the
project's simulator with the same change by hand fails the geometry run at once (bases out of
order, the refill screen's bases stopped, its assertions firing), but sign-off's mutant run of
geometry printed the same lines as the design's own. Why is not known.

Layouts
-------

B0, C0 and D0 were laid out again in the working build from commit bbdeadc's sources (layout
inputs unchanged since), four threads each, with the flows of run r34. Three GDS fills at once
ran out of memory twice (B0's and A0's fills were killed and run again), so fills then ran at
most two at a time. The flow's own figures:

========  ==============  =============  ===============  ===========  ==========  ===========
Revision  utilization     setup (flow)   hold (flow)      insertion    skew        SRAM lead
========  ==============  =============  ===============  ===========  ==========  ===========
B0        61.4%           +1.057 ns      +0.071 ns        2.308 ns     0.433 ns    0.096 ns
C0        61.5%           +1.027 ns      +0.056 ns        2.097 ns     0.233 ns    0.083 ns
D0        53.0%           +0.251 ns      +0.086 ns        1.926 ns     0.230 ns    0.084 ns
========  ==============  =============  ===============  ===========  ==========  ===========

Utilization is at the floorplan's counting (B0 57.7% before). Placement reached 71.5% (B0) and
71.6% (C0) at the detailed placer's counting, and every run routed with no router DRC. The
project's own checks on each routed layout passed: views, abstract, final checks (spares within
56.3 um in B0 and C0 and 48.9 um in D0, reset tree depth 4), equivalence of the routed netlist
with the RTL, and the four-state run.

Sign-off
--------

Each revision's ``make signoff-<rev> SIGNOFF_ARGS='--record -j 4'`` (A1: ``make signoff-a1``) in
the working build, three or four side by side:

* B0: ``SIGNOFF PASS``, 29 checks passed (``runs/r35_b0_signoff_excerpt.txt``). Setup +0.994 ns
  and hold +0.040 ns at sign-off's corners, 121.17 mW on the workload (116.43 before the mend),
  IR drop 0.091%, lines 99.72% and branches 98.83%, mutants 27 of 30 and 15 of 20, 63,731 logic
  cells, and every rate goal met (passes every 292.7 cycles on the workload).
* C0 and D0: both runs were stopped during their gate-level runs, after about 115 and 105
  minutes, so that the session could land within its time; gatesim, goals and record had not
  ended, so neither run has a verdict and ``runs/signoff.csv`` still holds C0's figures of run
  r28 and D0's of run r30. Up to then C0 had passed 26 groups with nothing open, lock to IR drop,
  coverage and the bench included; D0 had passed 24, with bench, coverage and mutants open on
  the rows of ``signoff/pending`` (its cases run's window of 326.8). Their group lines are in
  ``runs/r35_c0_signoff_partial_excerpt.txt`` and ``runs/r35_d0_signoff_partial_excerpt.txt``.
  The sum of each run's per-instance power report, which for B0 equals sign-off's figure,
  gives 73.07 mW for C0 (70.50 before) and 81.87 mW for D0 (81.08 before), both within the
  goal of 90 mW; sign-off's goals check did not run on them.
* A1: ``SIGNOFF PASS``, 30 checks passed (``runs/r35_a1_signoff_excerpt.txt``). A0 was laid out
  again from the same sources as in run r34 (its figures below equal r34's A0 run), A1's ECO took
  1 spare gate for the starved rule and 17 for ``budget_starved`` (``make eco-count`` passed), and
  the XOR of the base layers and A1's own checks passed. Setup +0.876 ns, hold +0.026 ns, 106.69
  mW on the workload, IR drop 0.109%, lines 99.65% and branches 98.57%, mutants 29 of 30 and 19
  of 20 (survivors 14, the synchronizer flop as in A0, and control 109 in the register port).

C0's mutants, from sign-off's function run alone (``--only lock,design,bench,mutants -j 8``)
after its full run was stopped: passed, 27 of 30 and 16 of 20. Survivors: 13 (as in A0), 28 (the
copy's second valid, B0's 27), 29 (a bit of the picture slot's use counts, B0's 28), and control
91 (the text compare's lower half, as in B0), 104 (the second carried text entry left out of the
copy's second), 105 (a held set's clock gate enable stuck at 1, power only) and 108 (the base
slot's advance inverted, B0's 104). D0's mutants do not run while its cases run fails.

What failed or was not checked
------------------------------

* D0's large-display rate goal: 326.8 against 320 (listed in ``signoff/pending``).
* C0's and D0's sign-off runs did not end (above); their gate-level runs, goals and records are
  not from this run.
* No port-level test was added for the surviving mutants of the new logic; they are listed in
  the README.
* No release run was started; release 1.3 is still not complete.
