=======================================
Rashtel-PXE tile encoder design review
=======================================

The first revision of the architecture was reviewed before any design work by three reviewers
who had no part in it and got only the requirements and the architecture. Each looked for one kind of failure:
ordinary operation, limits, errors and mode changes, and budgets. Every finding below comes with
a concrete failing case, and its fix is part of Rashtel-PXE tile encoder specification.

Each finding names the run of the top-level testbench that covers it. Where the flow or
sign-off covers it, the report is named, and "first full pass" means that it has not run yet.
Whether a run passes is recorded with the runs, not here.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A detect pass in raster order and an encode pass by sub-block give different CRCs for any
       tile that is not one flat colour, so the tile is resent at base without end. One CRC state
       fed by interleaved bursts also takes in foreign beats.
     - serious
     - Every pass reads sub-block by sub-block in 4-beat bursts. Beats carry their pass kind and
       the CRC keeps one state per kind.
     - cases, workload, changes
   * - DR-2
     - A one-plane refinement rewrites all 16 planes of every row and rebuilds the significance
       map, 384 to 720 cycles against 48 for coding.
     - serious
     - The wavelet writes only the sign plane, the coded planes and a significance-above plane.
     - workload
   * - DR-3
     - A tile changes between detection and its base pass. The commit owns no signature, sets
       pending again, and the same packet is resent for a whole detect sweep.
     - serious
     - The commit writes the pass CRC as the signature.
     - changes
   * - DR-4
     - During a full-screen change a slot reloads a tile from a scan read made before the tile was
       picked, and the tile is encoded twice.
     - moderate
     - A dispatch is a compare-and-set on the entry.
     - changes (full-screen change, each tile based once)
   * - DR-5
     - A dispatch FIFO filled above the high watermark runs about 4 KB of refinement after the
       credit falls below the low watermark.
     - moderate
     - Picks happen only when a pass can start at once.
     - budget
   * - DR-6
     - Tile state is never initialized. From all-ones memories every entry reads in flight and no
       tile is ever scheduled. A core reset during a refinement leaves its tile in flight.
     - serious
     - An initialization sweep after core reset, reused by a net reset and by refresh.
     - reset_core
   * - DR-7
     - A core reset inside a packet leaves it open and the next packet is read as its payload. After
       a net reset alone the first words out are the rest of a packet with no header.
     - serious
     - Packets end with a CRC word and a status word with ``stream_last``. The net side sends an
       aborted close, and the packer drops its packet on a net reset.
     - reset_core, reset_net, axi (stream stalls)
   * - DR-8
     - A core reset with two bursts outstanding leaves 13 beats owed, which shift every later
       burst after the release.
     - serious
     - ``rst_core_n`` also resets the interconnect's AXI port. The testbench's memory model drops
       its queue on a core reset.
     - reset_core
   * - DR-9
     - Budgets on two consecutive network cycles are both lost. Pulses 24 ns apart load a mix of
       two values (0x00FF then 0xFF00 loads as 0xFFFF). A reset of one side alone reloads an old
       budget or makes a false event.
     - moderate
     - A pending register (newest wins, skips counted) and a held register stable through a
       toggle pair. Both halves of the toggle pair are held in reset while either side is in
       reset.
     - budget, reset_net, reset_core
   * - DR-10
     - An SRAM clock advance of up to 0.3 ns spends half the 0.6 ns skew limit before OCV, and does
       not remove the 1.05 ns SRAM input hold.
     - moderate
     - Advance capped at 0.15 ns, 0.45 ns for the tree, and delay cells at the SRAM inputs.
     - clock tree report and sign-off clocks and slack at both corners, first full pass
   * - DR-11
     - The chip's drop from TopMetal2 adds to the block's, and feeding along every TopMetal1 strap
       reads under 1%.
     - moderate
     - The 3% stays the block's own (one level). Sign-off feeds the grid only at the TopMetal2
       crossings at 75.6 um pitch.
     - sign-off IR drop, first full pass

Lesser findings
===============

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Finding
     - Fix or reason
     - Covered by
   * - The 7-cycle decision was not counted edge by edge.
     - Counted from the last beat on the pins, CRC in one stage, one edge spare.
     - decision
   * - A fourth candidate slot served no rule, and stamps could wrap.
     - Three slots. The scan clamps stamps older than half their range.
     - budget (three slots); the clamp is not reached by any run
   * - Display height in tiles could not describe 1,200 lines, and bursts could cross 4 KB.
     - Height in lines, a multiple of 16. Base and stride are multiples of 64 bytes.
     - geometry
   * - ``COEFFS_PER_CYCLE`` = 32 does not divide a 48-coefficient word.
     - Legal values are 8, 12, 16 and 24.
     - none yet, only the default 16 is built
   * - Each A1 change needed more than 30 gates.
     - A0 has a live ``credit_empty`` bit and a kept cell for the text slot's low-watermark term.
       The starved bit ignores the time before the first budget.
     - budget, and the A1 equivalence proof, first full pass
   * - A metal-only change adds no cells, so no antenna diode could be added.
     - Every spare group holds an antenna diode.
     - spare placement check of the placed design (p01)
   * - A 40 um channel between the coefficient buffers failed global routing on this kit.
     - The shared channel is at least 80 um.
     - global routing of the first floorplan, first full pass
   * - Estimates were low for the scheduler, the wavelet and the clock insertion.
     - Raised to 3,500 cells, 7,500 cells and 2.6 ns.
     - first synthesis (s01); the clock insertion at the first clock tree
   * - AXI error responses had no defined outcome.
     - Status bit set, detect decision dropped, encode packet flagged, tile revisited.
     - axi
   * - The worst code length of a group of 16 coefficients was not derived.
     - 33 bits, within the packer's 64-bit input.
     - cases
   * - Sign-off run time at this area was not estimated.
     - None yet. It is measured at the first full run.
     - first full pass

Points found while deriving the specification
=============================================

These were found while the specification's sizes and reset rules were derived. They were not
part of the independent review and have had no such review.

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - SP-1
     - Nine short packets (6 words each) queue behind a low ``stream_ready``. The depth-8 end FIFO
       overflows with 54 words in the data FIFO, and a ``stream_last`` is lost.
     - serious
     - The packer waits while the end FIFO is full, as it does for the data FIFO.
     - axi (stream stalls)
   * - SP-2
     - A register request is raised while the core is in reset. If the core, on release, waits
       for a fresh request edge, the handshake never ends.
     - serious
     - A request high at the core's release is served. A write may then take effect twice, which
       no register's meaning depends on.
     - reset_core
   * - SP-3
     - A short register-domain reset ends while the core still drives the acknowledge of the cut
       request. A new request in the first cycle takes that acknowledge and reads stale data.
     - serious
     - After its own reset the register side treats the acknowledge as idle until it has seen it
       low.
     - reset_reg
   * - SP-4
     - A register-domain reset clears the held address and data while the core's synchronized
       request is still high. The core writes a wrong value to a wrong address.
     - moderate
     - The held address, write flag and data have no reset.
     - reset_reg
   * - SP-5
     - A net reset flushes a finished packet from the FIFO, and its commit lands after the
       refresh sweep has written its tile. The tile stays marked sent and is never resent until
       it changes.
     - moderate
     - The commits of passes claimed before a sweep starts are dropped as stale (RC-1), which
       covers this case as well.
     - reset_net, changes (refresh)
   * - SP-6
     - The net side's request toggle returns to its reset value while the core's last-seen level
       is 1, which makes a false budget event, or leaves the net side waiting for an acknowledge
       that never comes. The fix of DR-9 as first written (each side loads its last-seen level
       when its own reset ends) covers only the receiving side's own reset.
     - moderate
     - Both halves of the toggle pair are held in reset while either side is in reset, through
       reset synchronizers that assert at once in each domain.
     - budget, reset_net
   * - SP-7
     - The 7-cycle decision is uncontended only. Writes granted ahead of the decision delay its
       SRAM write, and the measured decision time can exceed 7 under load.
     - moderate
     - None yet. The claim of a dispatch, the scan's clamp and a commit each go before a
       decision, so under load a decision can pass the spare edge. The decision run measures
       the uncontended figure only.
     - decision
   * - SP-8
     - A budget event and a packet word in one core cycle have no defined credit.
     - minor
     - The word is charged to the new budget.
     - budget
   * - SP-9
     - A run of planes in which every coefficient becomes significant carries 33 bits a group,
       more than the packer's word a cycle, so such planes take about 50 cycles.
     - minor
     - None. Such a plane needs every coefficient of a sub-block to become significant at the
       same plane. The 48-cycle target is judged on the workload.
     - workload
   * - SP-10
     - The pacer sends a budget in the first network cycle after ``rst_net_n`` rises, while the
       domain is still in reset, and the budget is lost.
     - minor
     - None in the block, which has no ready on this input. The pacer gives its first budget
       after the domain leaves reset, as Rashtel-PXE tile encoder integration notes state.
     - reset_net
   * - SP-11
     - With one plane per refinement, a sub-block needs 72 buffer writes (sign, slot 12 and the
       plane, rows 0 to 7 written in halves) against 64 fetch beats and 48 coding cycles, so
       sustained refinement runs at 72 cycles a sub-block at best. The wavelet's level-1
       collection holds one row pair and the wavelet takes no beat while that pair waits for
       the writer, so beats and writes take turns. With the detect sweep's bursts held off,
       run b06 measured 105 cycles a sub-block for one-plane refinements and 130 for two.
     - moderate
     - Open in A0 and A1. The coder still takes 48 cycles within a plane (48.00 in run r15). In
       run b06 a one-plane pass of 434 cycles spends 105 waiting for the collection, 35 for the
       level-2 intake and 9 for the close of a sub-block (175, 55 and 15 of 536 with two
       planes). B0 adds a second level-1 collection (796 flip-flops), serves level-2 jobs first,
       hands the coefficient buffers over in one cycle and lets the coder read the next buffer's
       row 0 during row 15. Steady intervals are then 72.0 and 96.0 (run b07). B0's transform
       also takes the next pass's beats while the writer finishes a pass, and the sweep run
       reads 69.3 and 93.5 cycles a sub-block against 72 and 96 (runs b08 and r22).
     - workload, and runs b06, b07 and b08 (sweep run figures refine1_subblock_cycles and
       refine2_subblock_cycles)
   * - SP-12
     - A tile whose base pass commits before its first detect pass keeps the class that the
       initialization sweep wrote (picture), because the decision wrote the class only with a
       changed signature. A text tile is then refined as a picture tile until it changes.
     - moderate
     - Every clean decision writes the class; only a changed signature also sets pending.
     - budget (class against the testbench's classifier); in B0, whose bases can go out before a
       tile's first decision, sweep and decision
   * - SP-13
     - The packer took an item only with at most 32 bits held, so dense planes stalled the coder
       one cycle in three and the workload measured 62 cycles a plane.
     - serious
     - The packer also takes an item while a full word leaves in the same cycle (run b01).
     - workload
   * - SP-14
     - A pick consumes its slot until the next merge, so each slot starts at most one pass a
       scan sweep (about 522 cycles). A full-screen change then sends about one base every
       1,090 cycles, about 21 ms for a whole 1920x1200 screen, and refinements are limited by
       the scan rather than by the coder.
     - moderate
     - None in A0 and A1. B0 sweeps only the display's addresses and refills a consumed slot at
       once from each bank's kept candidate and second, so refinement passes start every 310
       cycles in the sweep run, against 1,088 in A0 (run b07), and every 292 once passes overlap
       in the transform (runs b08 and r22).
     - geometry (60 x 38, the bank merge of 1,025 tiles, run b04, and in B0 the refill order on
       1,560 tiles, bases ranked by age across banks 2 and 3 and text across a bank boundary,
       run b09, and bank 1 waiting for the next sweep after its two picks, on 540 tiles, run
       b10), changes, sweep (refine1_tile_cycles, runs b07 and b08)
   * - SP-15
     - The fetch unit issues an encode burst only when the transform's 16-beat FIFO has room for
       it, and a detect burst whenever a burst slot is free. While a detect sweep runs, every
       encode burst is issued behind 15 outstanding bursts, so an encode pass gets about one
       beat in four. Run b06 measured 272 cycles a sub-block for base and refinement passes
       alike, and tile passes starting every 1,088 to 1,108 cycles, in the workload run.
     - moderate
     - Open in A0 and A1. B0 gives detection a floor of 5 beats in 16, earned by time, and
       lets spare detect bursts out only while the transform has 12 beats waiting and no other
       detect burst is outstanding. With the transform's passes overlapped, refinements beside
       the sweep take 92.9 cycles a sub-block in the slower of the one- and two-plane windows,
       against 272, with detection at 1.327 pixels a cycle (runs b08 and r22). The sweep run
       checks detection against its floor in both windows, and in a third while the memory
       takes a burst address in about one cycle of three (run b09).
     - run b06, and in B0 the sweep run (sweep_refine_subblock_cycles,
       sweep_detect_pixels_per_cycle, runs b07 and b08; floor with a stalled address channel,
       run b09)

Review of revision B0
=====================

Revision B0's section of the specification was read once more against the requirements, before
its RTL, for faults between its parts: ordinary operation, limits, errors and mode changes, and
the budgets. The reading stopped at five serious cases, given below with the fix that B0 took.

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B0-1
     - Two-plane refinements. Sub-block k uses coefficient buffer k & 1, a single-port macro. The
       coder reads a buffer only after the writer has closed it, and the writer of sub-block k+2
       waits until the coder has finished k, so each buffer's cycle is the writer's 96 cycles,
       the coder's 96 and the hand-over between them. Two buffers then give at least 96 plus
       half a hand-over a sub-block, above the target of 96.
     - serious
     - The coefficient buffer hands a buffer over in the cycle that closes or releases it. The
       coder reads slot 12 in the first plane only, releases its buffer after the last word it
       needs and reads row 0 of the next buffer while it codes row 15. A buffer's round trip is
       then 192 cycles for two sub-blocks, 96 each, with no cycle to spare.
     - workload (refine2_subblock_cycles, run b07)
   * - B0-2
     - An encode burst waits for room in the transform's 16-beat FIFO, so at most 16 beats of a
       pass are in flight, and encode gets at most 16 / (L + 4) beats a cycle at a latency of L
       cycles. The rate targets hold only at short latency. A detect floor counted over issued
       bursts would also fall below 1.172 pixels a cycle at long latency.
     - serious
     - The detect floor is earned by time, so it holds at any latency. The specification gives
       the latency up to which the encode rates hold (14 cycles for 72 a sub-block, 16 for 96
       with a sweep, from issue to the FIFO), and the integration notes pass it on. The FIFO
       stays at 16 beats, because 16 more beats of 128 bits would cost 2,048 flip-flops.
     - model (detect floor at latencies 6, 30 and 64, latency limits); sweep and workload at the
       testbench's 6 cycles (run b07)
   * - B0-3
     - A change confined to one bank of a large display. With one kept candidate a bank, a
       refill has nothing left to give once that bank's candidate is taken, so the text slot
       starts one refinement a sweep of about 520 cycles, against 320 for a pass.
     - serious
     - Each bank also keeps its second, and a refill gives exactly the tile that a merge of the
       sweep would give without the tiles already picked. A sweep covers only the display's
       addresses. A slot then gets two picks a bank a sweep, and a small display is swept again
       in 48 cycles. Open in part: a change confined to one bank of a display of more than 512
       tiles refines at two tiles a slot a sweep of about 540 cycles.
     - workload (refine1_tile_cycles, run b07), geometry (60 x 38 order of bases; bases and text
       ranked across banks, run b09; bank 1's two picks a sweep, run b10)
   * - B0-4
     - Resetting the core side of the register handshake from the register-port reset lets the
       core's request fall in the middle of a core cycle, inside the setup window of registers
       that have no reset. A write can then be half done.
     - serious
     - Only one new flop, ``idle_seen``, is reset across the domains, and it feeds nothing but a
       synchronizer. The access path is untouched, so a seen request is carried out as issued.
       The register side waits for ``idle_seen`` after its own reset.
     - reset_reg (register clock at 4.0 and 1.5 ns, 66 cut requests), sign-off crossings
   * - B0-5
     - The limit on detect bursts applied only while an encode pass had bursts to issue. Between
       two passes, and after each refused dispatch, detect bursts took every free slot, and the
       next pass's first burst again waited behind up to 44 detect beats.
     - serious
     - Encode work counts from a waiting pass descriptor until the transform has taken the
       pass's last beat, and every detect burst spends from the earned account.
     - sweep and workload (sweep_refine_subblock_cycles, sweep_detect_pixels_per_cycle, run b07)

Review of revision C0
=====================

Revision C0's section of the specification was read against the requirements and the request
for C0, in ordinary operation, at limits, errors and mode changes (net reset and refresh sweep,
budget events, the stamp clamp, scan shift) and against the budgets, before its RTL. It gave two
serious cases, two moderate ones and six minor ones. The section now carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C0-1
     - The plan held each sweep until the pick after the last merge was claimed. On a static
       lossless screen the merge loads no slot and no pick follows, so after a refresh no sweep
       starts and nothing is sent again. A change after the scan has passed its tile, a refused
       pick, or ``CONTROL.enable`` low holds every later sweep too, the 4,096-interval clamp
       sweep included.
     - serious
     - The plan had copied an inaccurate comment. As built in B0, a sweep waits only until the
       merge of the last one has loaded the slots, and the scan pauses during a dispatch. No pick
       is waited for. C0 now keeps B0's scan timing exactly and stops only bank reads.
     - C0 bench: refresh (refresh and net reset on a static lossless screen), idle_change; ports
       equal to B0's on all locked runs (run c02)
   * - C0-2
     - The display shrinks from 2,280 tiles to 32. Banks 1 to 4 are no longer read, and their
       gated candidate registers keep the old display's tiles with old ages. These win the text
       merge, their dispatches are refused, and a blocker empties the slot every sweep, so the
       new display's text tiles wait about 2^15 intervals.
     - serious
     - At the first address of every sweep each bank's candidate and second are replaced, by the
       entry read or by none where the bank was not read.
     - geometry, whose screens change the display's size, with ports equal to B0's (run c02);
       assertion that a phantom sweep's copy holds no candidate
   * - C0-3
     - A decision that writes only what changes writes nothing for a picture tile that is
       already pending, so ``PERF_DECISION`` reads 0 after a core reset where B0 reads 6.
     - moderate
     - Decisions write as in B0. Only the sweep trigger tells a decision that changes a field.
     - decision (``PERF_DECISION`` reads 6), found by run c01 and fixed in c02
   * - C0-4
     - The plan gave no disposition for the fetch unit's and small units' free-running
       flip-flops (about 12.5 mW), for gating whole units high in the tree, or for operands.
     - moderate
     - A table of the requested items with the figure each acts on and what C0 does or why it
       does not pay.
     - runs p02 and c03
   * - C0-5 to C0-10
     - Minor: the estimates were added wrongly (38 mW, not 41); valid bits behind a new gate could
       leave a stage valid; the new enables had no timing rule; a clamp write as a trigger would
       sweep a static screen without end; one spare gate for the whole die would clock every
       spare again after a metal change; the full-display figure was missing.
     - minor
     - Sum corrected; valid bits and held requests stay on the free clock; enables from registered
       signals, the governor loop's registers ungated; the clamp is no trigger; the full-display
       estimate given. One spare gate stays, because a metal change is rare and its 3.6 mW lie
       inside the goal's margin.
     - specification, section Revision C0; the clamp's timing once ages reach 2^15 is listed in
       run c02 as not covered by any test

Review of revision D0
=====================

Revision D0's section of the specification was read against the requirements and the request for
D0, in ordinary operation, at limits (width 80, height 1,600, one tile, tile 3,999, tile counts that
are not a multiple of four, a half-height last row), errors and mode changes (refresh at full
size, geometry changes, net reset, budget events, the stamp clamp, scan shift) and against the
budgets, before the layout. The rate figures of the review came from a small model of the scan,
merge and picks with the plan's timing estimates. It gave one serious case, three moderate ones and
five minor ones. The section now carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D0-1
     - The plan gave the 1024x64 read path about 0.5 ns of margin. At sign-off's 5% derate and
       with a scan flip-flop's 0.32 ns of setup, the access (7.68 ns) leaves about 0.2 ns, and
       the same count gives A0's own worst path within 3 ps of its measured slack. On a die 12%
       larger each way the path could fail setup.
     - serious
     - The budget is restated with these figures. Read registers stay under the banks' pins, the
       banks' clocks may lead them within the 0.15 ns rule, and a second read register is the
       fallback.
     - D0 layout: the bank read path is the worst path, +0.145 ns at global route and +0.213 ns
       extracted after routing (run d02); sign-off setup slack (run r30)
   * - D0-2
     - The plan said detection keeps up with 60 Hz on a 2560x1600 display. With encode work under
       way detection keeps B0's share of 1.25 pixels a cycle, so a sweep takes about 27.8 ms.
     - moderate
     - The claim is restricted to an idle encoder, and the loaded rate is stated. D0 keeps C0's
       share, and with it the locked rate goals.
     - none: listed in the specification and the README
   * - D0-3
     - C0's merge breaks equal keys by the lower bank alone. Under D0's mapping tiles changed
       together tie, bank 0 wins every tie and then blocks the slot, which gives two picks a
       sweep again (497 cycles a pass in the review's model).
     - moderate
     - The merge breaks equal keys by the lower address and then the lower bank, which is the
       lower tile index. The specification names it as a change from C0.
     - merge assertions ``merge_*_ranked`` (seen to fire on the geometry run with the address
       tie-break removed); ``bench_large_refine1_tile_cycles`` (run d01); the model's merge-order
       test
   * - D0-4
     - The large-display rate run was not specified. Built through the ports it needs 4,000 base
       passes, over a million cycles, before any refinement.
     - moderate
     - The run loads the banks' contents through the macro models after the initialization
       sweep, and the testbench says so where it does it.
     - large-display rate run, its cycle count and time in the log (run d01)
   * - D0-5 to D0-9
     - Minor: picks refused after a long sweep and blocker ties take some of the rate's margin
       (303 to 307 cycles a pass in the model); ``init_busy`` was given three ways and the plan
       named a section that did not exist; the spare regions were not stated; no clock tree
       estimate was given for the larger die; the power figure was not marked as an estimate.
     - minor
     - The margin is measured, and D0's merge has no blocker, so a bank that has given its two
       picks of a sweep leaves the slot to the other banks (run r36); one ``init_busy`` figure; four regions of the core, each gate's enable
       a scan flip-flop that loads 0, and C0's repair of the ``scan_en`` tree; a clock estimate;
       the power figures marked as estimates.
     - large-display rate (292 cycles, run d01); floorplan and scan check and clock figures (run
       d02); sign-off power (run r30)

Cases from a second review of the plan
======================================

A second reading of the architecture and the requirements gave four more cases. Each held for
the plan as written. Two had already been settled differently by the specification, and two
were open in the RTL until commit 486d367. Each now has a testbench phase, and the two RTL
fixes were seen to fail those phases before the change (run b03).

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - RC-1
     - A refresh comes while a tile's base pass is under way and its first words are lost at the
       restarted receiver. The sweep marks the tile pending, then the old pass commits and marks
       it sent, so the receiver never gets a usable base until the pixels change.
     - serious
     - Passes claimed before a sweep starts are stale and their commits write nothing. The tile
       state counts open passes and drops that many commits (specification, section Dispatch
       and commit).
     - reset_net (refresh during a base pass, twice), changes
   * - RC-2
     - An error beat in sub-block 2 of an encode pass. If the pass stops, the tile stays in flight
       and its packet stays open; if it commits normally, it stores the CRC of bad data.
     - serious
     - Already settled by the specification. The pass runs to its end, its status word carries
       the error flag and closes the packet, and the commit clears only ``in_flight``, so the tile
       keeps pending and its signature and goes out again.
     - axi (error in sub-block 2)
   * - RC-3
     - After an odd number of budgets a net reset alone returns the request toggle to 0, and the
       core takes the change as a budget event.
     - serious
     - Already settled by the specification (SP-6). Both halves of the toggle pair are held in
       reset while either side is in reset.
     - budget (net resets after one, three and two budgets)
   * - RC-4
     - A core reset withdraws a stream word that is offered under a stall, which breaks the
       valid/ready rule at a receiver that is not in reset.
     - moderate
     - The output register keeps the offered word until it is taken and only then decides on the
       aborted close. No new word is read from the FIFO until then.
     - reset_core (core resets under a stall), every run (receiver model's handshake check)

A tile whose encode passes fail again and again keeps its old stamp, so it stays the oldest
candidate and can take its slot at every scan sweep while the error lasts. The case was found by
reasoning and no run shows it. The specification leaves the stamp unchanged on an error, and we
have left it so.

