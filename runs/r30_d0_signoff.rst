r30: D0's sign-off on the working build
=======================================

D0's layout of run d02 (netlist of run d01) went through its own checks and sign-off twice. The
first run (commit 0b5234f's bench) ended ``SIGNOFF FAIL`` with 28 groups passing::

    FAIL  gatesim      22 of 24 items passed, 3570 s
            fail final/test=geometry: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
            fail final/test=cases: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
    ERROR record       0 of 1 items passed

The bench may not load the state banks, so the cases run builds the full 2560x1600 screen of
4,000 tiles through the ports (about 1.2 million cycles) before the large-display rate window.
At gate level, on a machine busy with three GDS fills, that run and the geometry run did not end
within the tool's 20 minutes, while the other 40 gate-level runs passed. D0's configuration now
doubles the tool's time-outs (``patience = 2``), and the record needs a run with ``--record``.

The second run (commit b016adc, ``signoff run signoff/pxe_encoder_d0.toml -D build=build/d0
--record``, the same layout) ended ``SIGNOFF PASS`` with 29 groups passing and wrote D0's rows
into ``runs/signoff.csv``. The gate-level runs of cases took about 21 minutes each. The excerpt is
``runs/r30_d0_signoff_excerpt.txt``.

===========================================  ===============  ===============
Figure                                       C0 (r28)         D0 (r30)
===========================================  ===============  ===============
power on the workload, typical               70.50 mW         81.08 mW
setup, hold slack (sign-off)                 +0.849, +0.032   +0.043, +0.057
clock latency, skew (sign-off)               --               1.990, 0.263 ns
static IR drop                               0.062%           0.210%
die                                          3,862,898 um2    4,685,107 um2
one-plane passes on 2560x1600                --               292 cycles
lines, branches (bench alone)                99.7%, 98.7%     100%, 99.8%
mutants, all and control, extra bench too    96.7%, 95%       90%, 95%
mutants by the bench alone                   96.7%, 90%       86.7%, 90%
bench runs under sign-off's simulator        88 s             150 s
===========================================  ===============  ===============

The worst setup path at sign-off is the colour transform's ``read_ptr[2]`` to ``px_y[23]``, at
+0.043 ns where the flow's extraction read +0.213 ns. A ``nor2_1`` on it drives 39 fF at 0.51 ns of
slew. It passes, and it was left as it is, since an ECO needs another fill and sign-off.

The mutant draw of this run left survivors 1, 30 and 91 in D0's scheduler, whose counterparts C0
catches. Commits e56c7ef and fb90323 add checks for them: in the bench's stream run, text
refinements inside one bank by age's low bits and by plane (91, failing as "refinement of tile 8
from plane 9 sent first, tile 0 ranks first at plane 2") and bases across banks with a bank's
second at its own age (1, "tiles 6, 5 and 10 of ages 10, 5 and 2 sent at places 5, 4 and 6"), and
in the extra bench's large_rate run, bank 3's picture second on a loaded screen (30, "picture
refinements of tiles 3, 11, 7, tiles 3, 7, 11 of ages 400, 130, 60 expected"). Each was seen to
fail on a copy of the scheduler with the one mutant, in the mutant's bank, and to pass on the RTL.
The figures of the release run, which use these checks, are in run r31. The recorded figures
(bench figures, slacks, power, areas) do not depend on them.
