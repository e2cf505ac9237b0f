b09: tests for B0's surviving mutants
=====================================

Run r22 left six of B0's drawn mutants alive: 3, 13 and 29 of the full draw (27 of 30) and 94,
95 and 110 of the control draw (17 of 20), where release 1.0 catches 29 of 30 and 19 of 20.
Each survivor was rebuilt by hand as a copy of its RTL file and run under the project's simulator
with the options of ``make sim``, and the mutant bench that sign-off's mutant check builds from run r22's draw
(its mutated netlist, selected by ``+signoff_mutant``) was built again with each version of the
bench and run with the same arguments as the check. The bench changes are in commit 87f9e61
and the commit that follows it, and only ``tb/pxe_tb_b0.svh`` changed, which A0's and A1's
benches do not include. Sign-off's own mutant check on this bench is run r24.

Where each survivor acts
------------------------

The mutant report names a bit of a vector; in B0's scheduler, whose unpacked arrays sign-off's
RTL read keeps with bank 0 in the top bits (run b08), the bit was traced in the mutated netlist
to its bank.

=======  =========================================================  ========================
Mutant   Change                                                     Bank
=======  =========================================================  ========================
3        the merge stage offers the second's age while the count    bank 2
         is 0, with the candidate's tile
13       the first stage of the output FIFO's read-pointer          --
         synchronizer is never reset
29       bit 1 of the picture slot's use count stays 0 after an     bank 1
         increment, so the count goes from 1 back to 0
94       a due detect burst no longer goes ahead of a ready         --
         encode burst
95       a later bank's text candidate always replaces the          all
         running best in the merge
110      the base second takes any entry that beats it, eligible    bank 3
         or not
=======  =========================================================  ========================

New checks
----------

* Detect floor with a stalled address channel (sweep run). A window of eight one-plane passes
  beside the sweep while the memory model accepts a burst address in about one cycle of three
  (``ar_stall_pct`` 67). An encode burst is then ready in nearly every cycle that the channel
  frees, so detection keeps its floor only because a due burst goes first. The correct design
  gave 312 detect bursts in 4,000 cycles under the simulator and 320 in 4,100 in sign-off's
  mutant bench, against a floor of 310.5 and 318.3 (the same two-burst allowance as the other
  windows). Mutant 94 gave 233 in 3,500 and 230 in 3,500 (floor 271.4) and fails. At 50% stall
  the mutant kept its floor (263 in 3,370) and at 75% the correct design came within one burst
  of the floor, so 67% was kept.
* Bases ranked by age across banks (geometry run, refill screen, after the picture phase).
  Detection runs once more from tile 0. Tiles 1,533 and 1,534 of bank 2 and 1,538 of bank 3 are
  repainted flat ahead of it and go back to base with the stamps of their last commits (0, 64
  and 1), ages 64, 0 and 63. The stream is held from just before two text tiles at 1,510 and
  1,511, whose base and refinement packets fill the output FIFO and the pipeline, until
  detection has read tile 1,538, so that one merge holds all three with bank 2 holding two.
  The bases must go out as 1,533, 1,538, 1,534. Mutant 3 sends 1,538 first. A first version
  held the stream from tile 1,516 with the fillers at 1,520 and 1,521; tiles 1,533 and 1,534
  were then picked before the stream filled, and the correct design failed the check, which is
  what the check does when its premise fails.
* Text ranked across banks 2 and 3 (same phase). Tiles 1,535 and 1,536 are painted as text and
  go back to base with the three above. Once both are sent, three rounds of a pause and a
  resume check that the first text refinement is of the text tile that ranks first. Mutant 95
  refines tile 1,536 first in every round.

Two earlier versions of the text check were withdrawn. One expected every refinement of the
lower tile before the first of the other and failed on the correct design: a tile picked from
one sweep is in flight when the next sweep reads it, so two open text tiles alternate from
sweep to sweep, as the slot refill allows; the rounds let every pass end before the scan
merges. The other ranked tiles 511 and 512 at the end of the run, after detection had come
round to them, and caught mutant 95 too, but it added 1.2 ms of simulated time: sign-off's
bench run alone (``--only bench``) then took 39.3 s for its twelve runs (geometry 22.3 s),
against the 40 s that all runs together may take.

Results
-------

=======  =======================================  ==============================
Mutant   project's simulator, hand copy           sign-off's mutant bench
=======  =======================================  ==============================
none     pass                                     pass
3        caught (bases across banks)              caught (bases across banks)
95       caught (text across banks)               caught (text across banks)
94       caught (stalled address channel); the    caught (stalled address channel)
         fetch's assertion
         ``due_detect_goes_first`` also fails
29       survives                                 survives
110      the bench passes; the scheduler's        survives
         assertions fail, which fails the run
13       not built                                survives
=======  =======================================  ==============================

The geometry run grew from 9.0 to 12.1 ms of simulated time. All twelve runs pass under ``make
sim REVISION=B0``. Sign-off's bench run alone took 29.8 s for the twelve runs (geometry 16.3 s),
and 43.5 s (geometry 24.6 s) inside the whole sign-off run r24, where other checks share the
machine; sign-off notes there that runs over 40 s in all make its gate-level and mutant checks
slow. Run r22's twelve runs took 28.2 s inside its whole run (geometry 14.1 s).

What survives, and why no test was added
-----------------------------------------

* 29: after two picture picks of bank 1 in one sweep, the mutant offers the bank's candidate and
  second again in turn until the next sweep. A tile whose state changed since the sweep read it
  is refused at its dispatch, so the packets and their order stay the design's, and only time is
  lost to refused dispatches while the scan pauses for them. A difference reaches the port only
  when the offered tile's entry is unchanged, which an AXI error on its refinement gives. The
  existing refill phase does this for bank 3 (tile 1,536), and a hand copy of the same mutant on
  bank 3 is caught there. For bank 1 the refill screen was rebuilt with tiles 510 to 514 at
  base plane 9 and an error on tile 512: the correct design also refined tile 512 third,
  because the sweep after started before tile 512 was claimed (the fetch was still busy with
  tile 511's pass, whose 256 beats take longer than the half-height tiles of bank 3) and read
  it as a candidate. The order then does not tell the mutant from the design, and that version
  was withdrawn.
* 110: the mutant lets bank 3's second be an entry that is not pending. After a pick of the
  bank's candidate the merge offers it, the dispatch refuses it, and the bank counts two picks,
  so a pending second of bank 3 waits for the next sweep. The order of bases stays the same; a
  base comes about one sweep later. The only port-level sign is time, and the spacing of bases
  in the refill phase varies more than that (a quarter of them exceed 400 cycles in the correct
  design). The scheduler's own assertions ``base_second_below`` and ``base_second_apart`` fail
  under this mutant in the simulator of ``make sim``; sign-off's mutant bench simulates the
  mutated netlist, which carries no assertions.
* 13: as in A0 (run b04).

Weakness found
--------------

The refill phase's check that bank 3's tiles are followed by tile 0 (``[1534, 1535, 1536, 1537,
0]``) holds only while the fetch is idle when bank 3's pair is loaded: the next sweep then
starts after tile 1,536 is claimed and reads it in flight. With the text phase placed before
the refill screen, which moved the phase's start against the register port's clock, the correct
design refined tile 1,536 again before tile 0 in sign-off's mutant bench, and passed under the
simulator of ``make sim``. The text check was moved after the refill phase, which restores that
phase's timing; the refill check itself was left as it is and stays sensitive to the timing of
the phases before it.
