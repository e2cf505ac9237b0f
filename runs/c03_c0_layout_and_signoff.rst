c03: C0's layout, three sign-off runs and the power figure
==========================================================

C0's layout uses B0's flow in A0's outline with A0's pins, and adds, for C0 alone: the spare
flip-flops behind a clock gate, every clock gate moved to the centre of its registers before
legalization, and the gated trees kept as first built while the tree below the tap is made
(Rashtel-PXE tile encoder specification, section Revision C0). The RTL is commit 4163e84's
(54,599 cells, 15,590 flip-flops, 83.3% of them behind 130 clock gates).

The tree change was chosen on one netlist at the tree stage, by the flow's typical-corner power
with default activity, as a proxy:

========================================  ==========  ==========  ==========  ===========
Tree                                      Insertion   Skew        Clock mW    Hold cells
========================================  ==========  ==========  ==========  ===========
B0's flow                                 2.312 ns    0.224 ns    24.6        1,871
gated trees kept as built (taken)         2.181 ns    0.178 ns    18.8        2,317
buffers only                              --          --          25.7        --
``buf_2`` leaves                          2.53 ns     --          --          4,741 cells
no sixteen-times cells anywhere           2.54 ns     --          --          --
no sixteen-times cells below the tap      2.47 ns     0.239 ns    --          --
========================================  ==========  ==========  ==========  ===========

First sign-off (layout c0r, spare gate's enable tied low): SIGNOFF FAIL on electrical, sdc,
constrained and record, every other group passing, 71.12 mW on the workload.

::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer16808/A 2.811 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew15122/X 304 fF (at most 300)
    fail endpoints/func: 454 endpoints are unconstrained: scan_out[13], scan_out[8], ...
    fail input_delay/func: scan_in[0], scan_in[6]: no [[timing.port]] gives input_ns

* The slew and load misses lie on the buffer tree of ``scan_en``, which the test enables of
  C0's 130 clock gates now load too. Both modes hold ``scan_en`` by case analysis, so the flow's
  timer carried no slew on that tree (0.31 ns at a pin where sign-off read 2.81 ns) and repair
  never saw it. The routed repair now checks and repairs limits with the case analysis on
  ``scan_en`` lifted in both modes, for C0 only: 32 misses before its round, none after.
* A tie cell on the spare gate's enable stops the clock in the timer, which left the 489 spare
  flip-flops unclocked and their chain neighbours and two scan outputs unconstrained. The
  enable now comes from a register that loads 0 at every clock.

Second sign-off (run r27, working build at commit 427da45): SIGNOFF PASS, 29 passed, 71.26 mW.
The project's floorplan check failed on that layout: the enable register was a plain flip-flop,
the only one in the block. It is now a scan flop on a chain (commit 83daff5).

Third sign-off (run r28, working build at commit a011a3f's sources, ``make signoff-c0`` with
``--record``): every own check passed (views, abstract against A0's pins, floorplan and scan,
clock figures, equivalence of the routed netlist, four-state) and sign-off ended SIGNOFF PASS
with 29 passed. Its figures are in ``runs/signoff.csv`` (excerpt ``runs/r28_c0_signoff_excerpt.txt``).

========================================  ===============  ==========================
Figure                                    B0 (r22)         C0 (r28)
========================================  ===============  ==========================
power on the workload, typical            116.43 mW        70.50 mW
setup, hold slack (sign-off)              +0.689, +0.057   +0.849, +0.032
core clock insertion, skew (flow)         1.97, 0.21 ns    2.10, 0.34 ns
largest SRAM clock lead                   0.071 ns         0.085 ns
clock cells, of which leaf buffers        2,991, 2,278     3,519, 2,420
clock buffers and gates, workload         22.63 mW         14.68 mW
free-running clock trees, workload        14.04 mW         7.08 mW
flip-flops behind clock gates             62.0%            83.3%
spares, reach                             3.88%, 56.3 um   3.90%, 56.3 um
starting utilization (53%'s counting)     57.7%            57.4%
global routing, edges over the reserve    358              751 (all with free tracks)
router DRC after detailed routing         0                0
static IR drop, worst rail                0.108%           0.062%
coverage, lines and branches              99.7%, 99.1%     99.7%, 98.7%
mutants caught, all and control           96.7%, 95%       96.7%, 90% (bench alone)
========================================  ===============  ==========================

Each change's saving, measured as the difference of the groups that it acts on between B0's
run r25 (the release layout) and C0's run r28, both on the workload, from sign-off's
per-instance power (``make power-breakdown``; excerpt ``runs/r28_c0_power_excerpt.txt``):

==============================================  ==========  ==========  ==========  ==========
Change, group                                   B0 (mW)     C0 (mW)     Saved       Estimate
==============================================  ==========  ==========  ==========  ==========
display banks only, phantom sweeps: banks       26.93       5.76        21.17       24.5
scheduler registers behind gates: scheduler     12.11       1.85        10.25       8
tile-state registers behind gates: its cells    5.16        1.47        3.70        3
spare flip-flops behind a gate                  2.54        0.07        2.48        2.5
clock buffers and gates (gates by their loads,  22.63       14.68       7.95        1.1
trees kept, spare leaves, every gate above)
all other groups                                47.06       46.68       0.38        --
total                                           116.43      70.50       45.93       39
==============================================  ==========  ==========  ==========  ==========

The clock trees' saving comes from several changes at once: the free trees fell from 14.04 to
7.08 mW, because 3,400 more flip-flops sit behind gates and the spare leaves no longer toggle.
The flip-flops behind the new gates drew 0.51 uW each in the scheduler and 0.93 uW in the tile
state, against 4.9 to 5.3 uW on the free clock.

C0's skew is larger than B0's because a gate's registers can sit on both sides of a bank (the
scheduler's candidate registers of bank 4), so the gate at their centre drives a long branch.
It stays within the 0.45 ns given to the tree.

Mutants: of the control draw, survivors 99 (``sweep_found`` stuck at 1) and 108
(``interval_parity`` stuck at 0) change only the banks' enables, because C0's sweeps keep B0's
timing. The extra bench's bank monitor catches both (sign-off's mutant run with the extra bench
counted: 20 caught, none surviving), but at a release only the locked bench counts, which gives
90% against B0's 95%. Survivor 13 of the full draw is A0's.
