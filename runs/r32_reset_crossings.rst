r32: resets carried across domains in step with the receiving clock
===================================================================

The integration notes allow each reset to be asserted alone, at any time. Up to commit 638a1c5
the copy of one domain's reset in another domain was a reset synchronizer there, which asserted
at once. The network reset therefore cleared the output FIFO's write side and the core half of
the budget channel at no fixed point of ``clk_core``, while the packer, the plane coder, the
governor and the scheduler, which only the core reset clears, sampled ``word_ready`` and
``budget_event``. In the same way the core reset cleared the FIFO's read side, the stream port's
entries and the network half of the budget channel at no fixed point of ``clk_net``, under
``stream_valid``, ``stream_last`` and the pending budget, and it cleared ``reg_ack`` at no fixed
point of ``clk_reg``. A clear that lands in a setup window can leave the coder taking a pass's
last item as accepted while the packer does not, after which every commit is paired with the
previous pass's CRC until a core reset.

The fix
-------

Each copy is now two flops of the receiving clock (``pxe_reset_copy``), cleared by that domain's
own reset and sampling the other domain's reset as a level, so it clears registers only just
after an edge of their own clock, where recovery and removal are timed. This opens a window of
two or three receiving-clock edges in which the receiving side sees the reset side's registers
already cleared. The FIFO and the budget channel are built for that window as follows.

* The core and network sides of the FIFO and budget crossings each keep a hold
  (``pxe_reset_hold``) from their own reset until they have seen the far side's copy asserted.
  The far side is therefore in reset, after this reset began, before either side leaves it, and
  a reset shorter than the far clock's period cannot empty one side of the FIFO and not the
  other. Without the hold a short network reset could release the read side with the write
  pointer still at its old value, and read stale entries.
* Each copy samples the hold, and the FIFO pointers and the budget toggles are cleared by a gate
  after the hold, so the copy sees the reset no later than the pointers' and toggles'
  synchronizers see its effect. A read of the FIFO started on a pointer that jumped to zero is
  cleared two edges later, before its word reaches the stream port's entries, and a write on a
  read pointer that jumped is discarded with the rest of the FIFO.
* A request toggle that the network reset clears reaches ``budget_event`` no earlier than the
  core's copy clears it. Where both synchronizers resolve late the flop may set and is cleared
  within the same cycle, so the governor never samples an event.
* ``reg_ack`` takes the core reset through a copy on ``clk_reg``, and falls within three
  ``clk_reg`` edges of the core reset.
* The register-port reset's copy on ``clk_core`` from B0 on is kept as it was. It clears only
  ``idle_seen``, whose one sampler, ``u_idle_sync``, is held by the same reset.

In test mode every copy and hold follows the reset pin, as before. In normal operation the
design is cycle for cycle the same. After a reset of either domain the FIFO and budget sides are
released about three edges later than before, and only once both ``clk_core`` and ``clk_net``
have run. The network side's copy of a core reset asserts two or three ``clk_net`` edges after
``rst_core_n`` falls, and until then the port may still load words of the packet that the reset
cut from its entries.

A0 now synthesizes to 47,609 cells with 13,185 flip-flops, against 47,363 and 13,179 before. The
two holds account for six flip-flops and four gates, and the rest of the difference
is spread over units whose RTL did not change.

How each listed path was closed
-------------------------------

* ``write_live``, the FIFO's write and end pointers and their read-pointer synchronizers, under
  the packer, the coder and the coefficient buffer's read enable, are cleared by
  ``core_side_rst_n``, which is now the core hold and the core's copy of the network hold, both
  flops of ``clk_core``.
* ``budget_event``, ``acknowledge`` and ``event_skipped``, under the governor, the scheduler and
  the CSR block, take the same clear. The copy samples the network hold, which falls before the
  request toggle is cleared.
* The FIFO's read pointers and the stream port's ``count``, ``rd_index``, ``live`` and ``cut``,
  under ``stream_valid``, ``stream_last`` and ``stream_data``, are cleared by ``net_side_rst_n``,
  which is now the network hold and the network side's copy of the core hold, both flops of
  ``clk_net``.
* ``handshake_live``, ``request`` and the acknowledge synchronizer, under the pending budget's
  flag and skip count, take the same clear.
* ``reg_ack``, under ``reg_rdata`` and the register master, is cleared by
  ``u_core_reset_reg_sync``, now two ``clk_reg`` flops that the register reset clears.

The reset check
---------------

``make reset-check`` (``reset-check-a1``, ``-b0``, ``-c0``, ``-d0``) reads the synthesized
netlist with the functional mode's case analysis. It finds every flip-flop whose clear can
assert other than at an edge of its own clock or from its own domain's reset pin, and prints
every register, clock gate, macro input and output port that samples one and is not held by
the same clear. Before the fix, A0's run printed among its 71 samplers::

    registers cleared out of step with their clock: 43
      clk_core  u_out_fifo.write_live  (by clk_net, rst_net_n)
      clk_net   u_stream_out.count  (by clk_core, rst_core_n)
      clk_reg   u_reg_port.reg_ack  (by clk_core, rst_core_n)
    clk_core  register with a reset     u_bit_packer.in_packet  <- u_out_fifo.end_wr_gray, ...
    clk_core  register with a reset     u_governor.credit  <- u_budget_sync.budget_event
    clk_net   register with a reset     u_stream_out.stream_valid  <- u_stream_out.count, ...
    reset check: FAIL, 71 samplers of registers cleared out of step

The netlists before the fix were synthesized from commit 638a1c5, those after from this run's
RTL, each with the project's synthesis:

========  ==========  ===========  ===========  ===========  ===========  ==========  =========
Revision  Cleared     Core regs    Core regs    Network      Network      Register    After
          out of      with a       without      regs with a  regs        domain,
          step        reset        a reset      reset        without      port,
                                                             a reset      macros
========  ==========  ===========  ===========  ===========  ===========  ==========  =========
A0        43          27           25           4            7            1, 1, 6     PASS
A1        43          29           25           4            7            1, 1, 6     PASS
B0        46          45           25           4            7            1, 1, 6     PASS
C0        46          45           25           4            7            1, 1, 6     PASS
D0        46          43           25           4            7            1, 1, 6     PASS
========  ==========  ===========  ===========  ===========  ===========  ==========  =========

After the fix no revision has a sampler left. A0 and A1 have no register cleared out of step,
and B0, C0 and D0 keep three, ``idle_seen`` and the two stages of its copy, with no sampler
outside that reset.

A0's 27 core registers with a reset are ten of the packer (``acc``, ``fill``, ``in_packet``,
``head_pending``, ``end_seen``, ``crc_sent``, ``dropping``, ``payload_words``, ``commit_valid``,
``word_written``), eleven of the coder, the governor's ``credit``, ``interval`` and ``busy``, and
the scheduler's ``dispatch_state``, ``slot_text_valid`` and ``slot_picture_valid``. The check counts
registers by name, with buses as one, and finds 27 where the report of the fault counted 28. A1 adds
``u_csr.budget_starved`` and ``credit_zero_run``. B0 adds these two, four registers of its coder and
the scheduler's held use counts, ``merge_load`` and ``refill_want``. The four network registers are
``stream_valid``, ``stream_last``, ``pending_valid`` and ``pending_skipped``, and the
register-domain one is ``reg_rdata``.

The bench
---------

The runs reset_core, reset_net and reset_reg each gained a phase that asserts their reset alone
ten times while a packet is under way, stepping the assertion through a period of another clock
in tenths (0.80 ns against ``clk_net`` for the core reset, 0.85 ns against ``clk_core`` for the
others), with pulses of one to three cycles. The phases check that no word of a packet that a
core reset cut follows but the word already offered, that the network resets make no budget
event (the interval count is unchanged with the pacer stopped), that every tile is resent in a
clean base after the network resets, that register reads after each register reset are served
normally with no packet cut, and that every tile reaches lossless after each phase. A zero-delay
simulation clears a register at once wherever the reset falls, so these phases pass on the RTL
before the fix too, and the reset check is the test that fails on it. A copy of the design whose
stream port ignores the core reset fails the new sink check at its first core reset.

The bench's check that ``reg_ack`` is low during a core reset now starts at the third
``clk_reg`` edge instead of the second, and failed on the new RTL until it was changed. The new
sink check first failed on a correct transfer in D0's reset_core run, where the aborted close and
the next header had both waited on ``stream_ready``, and it now allows the word that was offered
when the network side saw the reset.

Results on the final RTL and bench, with sign-off's bench (``signoff run ... --only bench``, its
simulator, all twelve runs) and with the project's simulator (``make sim``, the three reset
runs):

========  ===============  =================  =====================================
Revision  sign-off bench   run time (s)       reset_core, reset_net, reset_reg
========  ===============  =================  =====================================
A0        12 of 12 pass    32.4               pass, pass, pass
A1        12 of 12 pass    43.6               pass, pass, pass
B0        12 of 12 pass    59.7               pass, pass, pass
C0        12 of 12 pass    91.3               pass, pass, pass
D0        12 of 12 pass    110.5              pass, pass, pass
========  ===============  =================  =====================================

The run times were taken on a machine shared with other jobs, and B0's geometry run alone took
41.6 s of its total (34.1 s for all twelve at release 1.1). The three new phases add 0.9 ms of
simulated time to A0's runs and 0.6 ms to B0's, about 2 s and 1.4 s of run time. Sign-off notes
that A1's, B0's, C0's and D0's runs took over 40 s together (D0's took 150 s in run r30). The
four-state runs of A0 and B0 (``make xcheck``, ``make xcheck-b0``) pass, and sign-off's design
check passes for all eight configurations, the static-screen ones included. Those three have no
crossing entries of their own.

Not checked
-----------

* No layout was built. Recovery and removal of the new clears, the crossings' maximum delays and
  the planned reset tree's figures are not measured. The FIFO's and the budget channel's clears
  now come from the holds and copies and not from the core reset's tree.
* Sign-off's crossing check reads the layout's DEF, so it ran on each revision's synthesized
  netlist through a DEF written from its floorplan database in a scratch folder
  (``-D build=...``). It passed in all five (17 of 17 items in A0 and A1, 18 of 18 in B0, C0 and
  D0). It does not judge reset-domain crossings, which the reset check covers.
* Gate-level simulation, coverage and sign-off's mutants were not run. The new modules add
  control registers to the mutant draw. ``tools/mutant_equiv.sh`` still cuts its units with the
  holds in them: the rewrite ``same_fifo`` and ``same_reg_port`` were proved and the control
  mutant told apart. Mutant 13 was stopped after 4 minutes without an answer, as in run b04.
* The order in which a copy and a pointer's synchronizer see the same reset rests on the gate
  after the hold, not on a timing constraint.
* CI's netlist check compares A0, A1, B0 and C0 with the released netlists byte for byte, and
  fails with this change in every revision until new checksums are recorded.
* The specification, the interface specification and the integration notes still describe the
  copies as asserting at once, and ``reg_ack`` as low from the start of a core reset.
