b07: rate figures of B0
=======================

B0's fetch arbitration, wavelet, coefficient buffer, plane coder and scheduler were changed to
raise the encode rate (Rashtel-PXE tile encoder specification, section Revision B0). Each
target is printed by the sweep run of the testbench, and the probe ``runs/b07_rate_probe.sv``
breaks the workload run down as run b06 did. Inputs are those of this record's commit. Probe figures are the mean interval before each finished sub-block
after the first of a pass. With ``+sweep_off=1`` the probe forces ``cfg_detect_hold`` high.

Testbench figures
-----------------

The sweep run sends 16 noise tiles at base down to plane 10 without budget, then measures 24
whole refinement passes in each window, from the first encode burst of one sub-block to that of
the next (section Rate targets gives the windows).

==============================  =========  ======  ======
Figure                          Bound      Before  B0
==============================  =========  ======  ======
refine1_subblock_cycles         <= 72      272     75.3
refine2_subblock_cycles         <= 96      272     97.3
sweep_refine_subblock_cycles    <= 96      272     100.0
sweep_detect_pixels_per_cycle   >= 1.172   3.057   1.249
refine1_tile_cycles             <= 320     1,088   310.0
detect_pixels_per_cycle         4.0        4.000   4.000
plane_cycles                    48         48.00   48.00
decision_cycles                 <= 7       6       6
==============================  =========  ======  ======

The B0 column is ``make sim TEST=sweep REVISION=B0``. Sign-off's own bench run of the same sources
(run r20) reads 75.3, 97.3, 104.7, 1.448 and 310.0: its simulator draws other random numbers, so
the sweep run paints other noise tiles, and the window beside the sweep moves with them. The goals
are judged on sign-off's figures.

The column Before is these bench phases, before they required ``CONTROL.detect_hold``, on B0's
design file while its units were still A1's (commit fc88118), where ``CONTROL.detect_hold`` reads 0 and the sweep runs in all three windows. Its last
three rows are A0's figures of run r19.

::

    one-plane refinements, detect hold: 24 passes, 1597 encode and 0 detect bursts in 7730 cycles, 0 unmatched
    FIGURE refine1_subblock_cycles 75.3
    FIGURE refine1_tile_cycles 310.0
    two-plane refinements, detect hold: 24 passes, 1599 encode and 0 detect bursts in 9990 cycles, 0 unmatched
    FIGURE refine2_subblock_cycles 97.3
    two-plane refinements, sweep running: 24 passes, 1599 encode and 786 detect bursts in 10070 cycles, 0 unmatched
    FIGURE sweep_refine_subblock_cycles 100.0
    FIGURE sweep_detect_pixels_per_cycle 1.249

Probe on the workload run
-------------------------

=========================================  ==========  ===========  ==========  ===========
Sub-block interval, cycles                 b06, off    b06, on      B0, off     B0, on
=========================================  ==========  ===========  ==========  ===========
base, planes 10 to 6, mean                 238         272          233.3       234.6
one plane, mean of all                     105         272          76.5        95.8
one plane, after a refinement pass         --          --           72.0        92.0
two planes, mean of all                    130         272          102.3       101.0
two planes, after a refinement pass        --          --           96.0        96.0
refinement passes start every              584.9       1,088        329.0       396.2
=========================================  ==========  ===========  ==========  ===========

With the sweep held off, steady one-plane refinements keep the writer busy in every cycle (72.0)
and two-plane refinements run at the coder's 96.0. With the sweep on, one-plane refinements run
at the port's share for encode passes (11 beats in 16, 93.1 cycles a sub-block) and two-plane
ones stay at 96.0. The means of all intervals include the first refinement after a base pass,
which waits for the coder to finish the base pass's last sub-block (about 240 cycles).

Attempts
--------

=========================  ==========================================================  =========
Target                     Change                                                      Figure
=========================  ==========================================================  =========
refine1, probe steady      second level-1 collection                                   97.2 mean
                           level-2 jobs first at the writer, direct load of a pair     78.7 mean
                           one-cycle buffer hand-overs, early coder release            72.0
refine2, probe steady      second level-1 collection and hand-overs                    100
                           coder reads row 0 of the next buffer during row 15          96.0
sweep_refine, testbench    detect floor of 5 beats in 16 earned by time                117.4
                           encode work counted up to the pass's last beat              117.4
                           one spare detect burst at 12 beats instead of two at 8      100.0
=========================  ==========================================================  =========

Cause of the three misses
-------------------------

The probe's steady intervals meet all three bounds on the workload's content, and the
testbench's windows do not. Its windows average every interval of 24 passes over noise tiles,
including each pass's first, and in them the writer also waits for level-2 work in flight and
for beats (the probe on the sweep run counts 2,100 and 711 idle cycles of the writer in 25,188
cycles of one-plane refinements, over the whole run). The
testbench figures are the ones that sign-off judges, so the three targets stay open, each
after three changes, with the figures above (``signoff/pending``).

Not run
-------

* No change of the coefficient buffers' count or of the transform's 16-beat FIFO was tried;
  both cost macros or about 2,000 flip-flops (Rashtel-PXE tile encoder design review, B0-1 and
  B0-2).
* The probe figures come from the bench's memory at 6 cycles of latency only.
