b05: A1 testbench runs and function checks
==========================================

The A1 respin now has its own design file, ``designs/pxe_encoder_a1.json``, which sets the
define ``PXE_REV_A1`` on the design and on the bench, and a first sign-off configuration for the
function checks, ``signoff/pxe_encoder_a1.toml``. Both configurations were run with ``signoff run
--only lock,design,bench,coverage,mutants`` on the working tree on 317fc06, whose RTL is unchanged
here. The reference model now takes the revision as well.

With the bench of 317fc06 the A1 design passed 9 of its 12 runs::

    fail run/test=sweep: ERROR at 367590.7 ns: beat at 0x20004240 inside a sweep of a static screen
    fail run/test=decision: ERROR at 320742.9 ns: tile 2 refinement codes planes 2 to 2 with 2 planes a pass
    fail run/test=budget: ERROR at 389911.2 ns: 21 refinements sent below the low watermark

Runs whose expectations change
------------------------------

Each of these failures is the starved-link rule at work, so the expectation is chosen by the
revision define where the outcome differs. The other runs pass on A1 as they are.

* sweep: A1 refines the text tiles of the static screen with no budget at all. The run first
  waits until every text tile is lossless (100 refinements), then measures the detect sweep.
  Only a picture refinement fails it.
* decision: the same wait on its static screen (70 refinements). The ranking of text
  refinements was held back with both watermarks at 1 and zero credit, which no longer holds text
  back. In A1 each release is a pause of ``CONTROL.enable``, and the ranking tiles stop their
  bases at plane 8 so that text planes are still left to rank once the bases are out.
* geometry: the bank-merge phase of run b04, added later, holds text picks back with the
  watermarks, which A1 cannot do. Its 1,025 bases also took A1's runs to 43 s on a quiet machine,
  over the bench's 40 s, so the phase runs in A0 only. The merge is the same logic in both
  revisions.
* budget: A0 expects no refinement below the low watermark. In A1 that phase is replaced by one
  that changes the text tiles again at each of four levels (no budget, and budgets of 255, 256 and
  700 bytes against watermarks of 256 and 1,024) and expects text refinements and no picture
  refinement at each. Above the high watermark pictures are refined, and none starts once the
  credit falls below the low watermark again, as in A0.

New phases
----------

The budget run checks ``STATUS.budget_starved`` in both revisions. A0 expects 0 throughout.

* An interval at zero credit that spans two network resets sets the bit. A write of 0 leaves it
  and a write of 1 clears it.
* A core reset clears it. The first budget event after the reset does not set it, and the next
  interval at zero credit does.
* A network reset alone at zero credit, after two budgets and after one, leaves the bit and the
  interval count alone, and the next budget closes the interval and sets the bit. The network
  resets of the RC-3 phase (after one, three, two, one empty and no budget) also check that the
  bit is unchanged.
* A budget of 8 bytes sent while a base is on the port is drained by the next two words. That
  interval does not set the bit, and the following one, at zero credit with words still written,
  does.
* Set and clear in one cycle. No pin places a register write in the core cycle of a budget
  event, so 41 trials step the write over 120 ns of offsets. Each trial runs twice, 169.48 us apart,
  where the 8.474, 8.0 and 20 ns clocks are back at the same phase. The first copy reads
  ``CREDIT`` and shows from its interval count whether the access came after the event, and the
  second writes 1. Where the access came at or before the event, the bit must stay set. In
  Verilator 18 of the 41 writes came at or before the event, in the simulator 11.

Each check was seen to fail on a scratch copy of the RTL with one hand-made change:

==========================================  ======================================================
Change to the A1 RTL                        First failure
==========================================  ======================================================
starved-link term left at 0                 budget: no text refinement without budget; sweep and
                                            decision: text tiles not lossless without budget
starved-link term also on the picture slot  decision and sweep: picture refinements without
                                            budget
clear wins over a set in the same cycle     budget: 4 of the 41 set and clear trials
credit ignored inside the interval          budget: set after the interval drained by two words
a write of 0 clears                         budget: reads 0 after a write of 0
set not held                                budget: reads 0 after the interval across two resets
interval never opened by an event           budget: the same line
no core reset of the bit                    budget: reads 1 after a core reset
``budget_seen`` left out of the set term    none: the register is redundant, and was then removed
==========================================  ======================================================

The model's governor takes the revision for the pick, and its status class steps
``budget_starved`` a core cycle at a time. ``python3 model/test_model.py`` passes 39 tests, 12 of
them new. A random test holds the class to the rule as the specification states it over 300
traces. The new tests failed on copies of the model in which the clear won, the credit inside
the interval was ignored, or the starved-link rule was dropped.

Results
-------

::

    signoff run signoff/pxe_encoder_a1.toml --only lock,design,bench,coverage,mutants
    PASS  bench        17 of 17 items passed, 134 s
    PASS  coverage     3 of 3 items passed, 139 s
    PASS  mutants      2 of 2 items passed, 484 s
    figures: bench_plane_cycles=48 bench_detect_pixels_per_cycle=4 bench_decision_cycles=6

=================================  ============  ============  ============  ============
Figure                             A0, 317fc06   A0, tree      A1, 317fc06   A1, tree
=================================  ============  ============  ============  ============
runs passing (of 12)               12            12            9             12
bench time (all runs, sign-off)    22.2 s        17.3 s        15.2 s        18.1 s
lines covered                      not run       99.65%        not run       99.65%
branches covered                   not run       98.84%        not run       98.84%
mutants caught, all draw           not run       29 of 30      not run       29 of 30
mutants caught, control draw       not run       17 of 20      not run       17 of 20
=================================  ============  ============  ============  ============

The columns for 317fc06 hold its bench alone (``--only lock,design,bench``), and the A1 column there
has three runs that stopped at their first error. Its bench is that of a8b13ee, whose coverage
and mutant figures are in run b03. The bench time is the wall time that sign-off adds up, and it moves with the load of the machine: an
earlier run of the same A1 phases measured 23.1 s. All twelve runs of each revision also pass in
the simulator, A0 through ``make sim`` and A1 through a file list that adds
``+define+PXE_REV_A1``.

With the bank-merge phase of run b04 in A0 only and the two-register status logic, the A1
configuration of commit 1193c62 plus that change passed ``--only
lock,design,bench,coverage,mutants`` again: lines 99.65%, branches 98.84%, mutants 29 of 30
and 17 of 20 (97, 104 and 108 survive in the control draw, 13 in the other), and the runs
stayed under 40 s on a quiet machine, where with the phase they had taken 43 s.

Open and unchecked
------------------

* The bench cannot place the packer's words against a budget event, so the interval with nonzero
  credit shows the credit nonzero for one to a few cycles, not for exactly one. The one-cycle case
  is checked in the model's tests only.
* The set and clear phase needs the three clocks to come back to one phase. A period given with
  ``+period_ns`` that puts that point beyond 1 ms fails the phase.
* The hand-made change that leaves ``budget_seen`` out of the set term survived, because
  ``credit_zero_run`` is set only by a budget event and both are cleared by the core reset. The
  register was then removed from the A1 RTL (commit 1193c62), so the status logic has two
  registers and the respin two spare flops.
* Sign-off's draws put no mutant into the A1 logic, so only the hand-made changes above test it.
  Mutants 13, 97, 104 and 108 survive in both revisions, as in run b03.
* ``make sim`` had no switch for the revision. It now takes ``REVISION=A1``.
* Gate simulation, equivalence and the layout checks of A1 were not run here. Run e01 ran them
  on the A1 layout.
* ``signoff lock`` passes (0 of 1 locked files missing or changed). On the A1 configuration the
  lock check has only its files item, because no limits are locked under the name
  ``pxe_encoder_a1``.
