b03: refresh during a base pass and a core reset under a stall
==============================================================

Four cases from a second reading of the plan were turned into testbench phases (design review,
RC-1 to RC-4). The bench keeps its twelve runs, since sign-off's design check allows no more, so
each case is a phase of an existing run. Two phases failed on commit cfe01c6, with the phases'
bench files copied over that commit's RTL::

    ERROR at 985862.2 ns: tile 5 not sent again at base after a refresh during its base pass
    ERROR at 397166.9 ns: stream word 0x00084083 (last 0) withdrawn or changed before stream_ready: valid 0

Cause and fix
-------------

The refresh sweep marked tile 5 pending while its base pass was under way. The pass then
committed and marked the tile sent, although the receiver, which had restarted, lost the
packet's first words. The tile state now counts the passes claimed and not yet committed, and
when a sweep starts it drops that many commits (commit 486d367).

The stream port cleared ``stream_valid`` on a core reset, so a word offered under a stall was
withdrawn. The output register now has only the network reset, keeps the offered word until it
is taken and then decides on the aborted close.

The AXI error in sub-block 2 and the net resets after one, three and two budgets passed on
both commits, as the specification had already settled them.

==========================================  ==========  ==========
Figure                                      cfe01c6     a8b13ee
==========================================  ==========  ==========
runs passing (of 12)                        10          12
bench time (all runs, sign-off)             21.1 s      26.6 s
lines covered                               99.6%       99.65%
branches covered                            98.8%       98.84%
mutants caught, all draw                    29 of 30    29 of 30
mutants caught, control draw                17 of 20    17 of 20
==========================================  ==========  ==========

The figures of a8b13ee come from ``signoff run --only lock,design,bench,coverage,mutants``. Those
of cfe01c6 are from run b02 (bench time, coverage and mutants) and the bench alone on that RTL
(runs passing).

Still open
----------

* Mutants 97 and 104 (merge of bank candidates) still survive, for the reason given in run b02.
  Mutants 13 and 108 are judged equivalent by reasoning, not proof.
* A hand mutant that removes the refresh term from the stale-commit condition survives. We judge
  it equivalent, because the refresh branch already clears a held commit in that cycle; this is
  reasoning, not proof.
