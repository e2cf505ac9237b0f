c01: C0 with sweeps on demand fails three refill-order checks
=============================================================

The first C0 RTL (commit 81ac8e0) started a scan sweep only when one was wanted: after the
initialization sweep, a write other than a clamp, a change of the display size, or 4,096
budget intervals. The scan read only the banks that hold display tiles, and the scheduler and
tile state gained 82 clock gates. Change decisions wrote only when they set ``pending`` on an
entry that was not pending or changed its class.

What it gained, from synthesis and the simulator's workload run:

============================  ==========  ==========
Figure                        B0          C0 (c01)
============================  ==========  ==========
flip-flops behind gates       62.0%       83.3%
scheduler gated               0%          97.5%
tile state gated              25.2%       97.8%
cells                         56,442      54,174
scan grants, workload         88,080      22,892
bank reads, workload          440,400     24,435
============================  ==========  ==========

Eleven of the twelve runs of the locked testbench passed, with B0's rate figures (69.3, 93.5,
92.4, 1.325 and 292). The geometry run failed three checks:

::

    8670310.7 ns: refill: picture refinements of tiles 5fe, 5ff, 600, 601, 602, expected ... 0
    12071379.5 ns: across banks: base of tile 1534 sent before tile 1538
    13727250.7 ns: half row: picture refinements 200, 201, 202, expected 200, 201, 0

All three follow from when sweeps run. In B0 the scan never stops, so when tile 1,536 is
claimed a sweep is already under way and has read tiles 1,536 and 1,537 before the claim, and
tile 1,538 waits a further sweep (B0 claims it at 8,553 us). In C0 the claim itself starts a
sweep, which reads 1,537 (not yet claimed) and 1,538 at once, so bank 3 refills straight away
and 1,538 (plane 8, stamp 0) ties tile 0 on age and wins on plane. The second miss follows from
the first through 1,538's later stamp. The half-row miss is the same mechanism: the claim of
tile 512 starts a sweep that lets 514 through before the bench's pause. The specification lets
the sweep that supplies a candidate move, but the locked checks expect B0's order.

A budget interval that ended while a sweep read left held candidates with ages of two interval
counts until the next write, which made the half-row screen refine tiles 489 and 490 ahead of
512 until a sweep was also wanted after such an interval.

The decision rule also changed what ``PERF_DECISION`` counts (only decisions that write), which
the design review found as C0-3.

Fix that followed: the scan keeps B0's timing exactly and only stops reading. A sweep reads
the display's banks when one is wanted or the last sweep ended with a candidate, and otherwise
runs as a phantom sweep that takes the same arbitration slots with no bank enabled. Decisions
write as in B0, and only the sweep demand tells an altering decision. Not run for c01: layout,
power and sign-off.
