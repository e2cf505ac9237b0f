r36: register port around a core reset, the encode pass's stride, D0's merge, every revision laid out again
============================================================================================================

Commits 735622d and 80be862 mend three faults, d4b0324 adds a skew stage to B0's layout, and
b5b7811 lists the register port's new crossing in the sign-off configurations. Every revision
was laid out again from these sources and signed off in the working build.

The mends
---------

* Register port, every revision (735622d). A core reset of one or two core cycles just after the
  core had served a write let ``reg_ack`` rise for the access of before the reset. The master
  then dropped ``reg_req`` and put its next values on the pins; the core, leaving reset while the
  register side's request was still high, copied those values and performed an access that the
  master never made, and that access's acknowledge answered the master's next read. The register
  side now loads write flag, address and data only while its request is low, and a flag
  ``core_idle``, cleared by the core reset and carried back through two ``clk_reg`` flops, holds
  off the next request until the core has seen the request low with no acknowledge after its
  reset. An access that the reset caught may be performed again with its own values.
* Encode pass, every revision (735622d). A pass still running after ``CONTROL.enable`` was
  cleared stepped its rows by the live ``LINE_STRIDE``. It now steps by bits 13 to 4 of the
  division's stride after the setup's six shifts, which is the line stride taken at the pass's
  start; no register is added.
* D0's merge (80be862). Where the oldest refined tiles gathered in one bank, that bank gave its
  two picks of a sweep and its blocker then won the merge and left the slot empty until the
  sweep ended. D0's merge has no blocker now: a bank at a use count of 2 offers nothing, and the
  slot refills from the other banks. B0 and C0 keep their blocker.

Bench
-----

Two new checks, each run on the design before and after the mends in the project's simulator:

=======================================  ==============================  ==================
Check (run)                              Before the mends                After
=======================================  ==============================  ==================
core resets around an acknowledge        fails in A0, A1, B0, C0, D0:    passes in all five
(reset_core), 36 offsets                 unrequested writes of the
                                         swapped register from step 17
                                         on, and reads answered with
                                         another access's data
enable cleared inside an encode pass     fails in A0, A1, B0, C0, D0:    passes in all five
(sweep), LINE_STRIDE = 512 at once       a row skipped right after the
                                         stride write
=======================================  ==============================  ==================

The large-display window of D0's cases run reads 292.0 cycles a pass in all 20 windows under the
project's simulator after the merge change (322.0 slowest before, 326.8 under sign-off's bench,
run r35). All twelve bench runs of each revision pass under the project's simulator.

Synthesis
---------

A0 47,538 cells and 13,190 flip-flops, A1's netlist from the same RTL, B0 68,456 and 16,164, C0
67,251 and 16,288, D0 63,029 and 15,649. Their SHA-256 sums are ``runs/r36_netlists.sha256``,
which ``make netlist-check`` compares.

Layouts
-------

Each revision was laid out from commit 80be862's sources in the working build, A0 on three
threads and B0, C0 and D0 on four, side by side; B0 again with the stages of commits d4b0324 and
3a61b61 (below). The flow's own figures on the extracted layouts:

========  ==============  =============  ===============  ===========  ==========  ===========
Revision  utilization     setup (flow)   hold (flow)      insertion    skew        SRAM lead
========  ==============  =============  ===============  ===========  ==========  ===========
A0        53.0%           +1.044 ns      +0.098 ns        2.056 ns     0.262 ns    0.090 ns
B0        61.6%           +1.019 ns      +0.056 ns        2.244 ns     0.538 ns    0.106 ns
C0        61.5%           +1.077 ns      +0.097 ns        2.004 ns     0.283 ns    0.087 ns
D0        53.0%           +0.155 ns      +0.087 ns        2.143 ns     0.293 ns    0.097 ns
========  ==============  =============  ===============  ===========  ==========  ===========

Every run routed with no router DRC. B0's first final stage stopped on a core clock skew of 0.600
ns (0.6002), 0.2 ps over the limit: three registers of one leaf (two bits of the text key of bank
4 and a spare flip-flop) lay 225 um from its other four and arrived at 2.306 ns, 0.12 ns behind
the leaf's buffer, while bank 4's SRAM clock pin arrived first at 1.706 ns. The new stage
``flow/skew_repair.tcl`` (commit d4b0324) moved the three to the nearest leaves of the same root
with room under the fanout limit, 104 to 168 um from their buffers, and rerouted four clock nets
with no DRC; the skew fell to 0.522 ns and the slacks stayed (+1.020 and +0.063 ns).

B0's first sign-off run on that layout failed its electrical check: four buffers of the
``scan_en`` tree behind an ``sg13g2_inv_1`` read 3.05 ns of slew against 2.51 at the slow
corner. The flow's timer sees no slew there under the case analysis of ``scan_en``, which C0 and
D0 already take out while the routed repair checks limits (``REPAIR_UNCASED_PORTS``); B0 had
passed without it until now. With it set for B0 too (commit 3a61b61), the routed repair found 38
limit violators and left none (3 cells added, 17 resized, the inverter now ``sg13g2_inv_2``), the
skew stage moved the same three registers (0.615 to 0.538 ns), and the final stage gave setup
+1.019 ns and hold +0.056 ns. The run was stopped and B0 laid out again from the routed repair on.
That repair also put a slew buffer on the core reset synchronizer's output, ahead of its
test-mode multiplexer, where the project's reset figures looked for the multiplexer; the check
now follows such buffers and counts them (commit 060222d: one buffer, 293 tree buffers, every
load at depth 4, recovery +5.175 ns and removal +1.287 ns at the slow corner).

D0's first GDS fill was killed by the kernel for memory while B0's fill and two sign-off runs were
running, so the layout step of D0's run failed with status 137; the views step that followed
built the same GDS again from the same final database, with D0's fill held until B0's had ended.

Sign-off
--------

A0's and C0's first sign-off runs failed their crossings check on ``u_reg_port.core_idle``, which
the configurations did not yet list; both were stopped and started again after commit b5b7811.

=========  ==============  =======  =========  =========  ========  ========  ============  ================
Revision   Verdict         Checks   Setup      Hold       Power     IR drop   Lines, br.    Mutants, control
=========  ==============  =======  =========  =========  ========  ========  ============  ================
A0         SIGNOFF PASS    29       +0.997 ns  +0.052 ns  102.50    0.107%    99.65, 98.71  29/30, 20/20
A1         SIGNOFF PASS    30       +0.997 ns  +0.052 ns  102.50    0.107%    99.65, 98.72  29/30, 20/20
B0         SIGNOFF PASS    29       +0.946 ns  +0.028 ns  120.91    0.079%    99.72, 98.84  27/30, 15/20
C0         SIGNOFF FAIL    27       +0.854 ns  +0.067 ns  72.88     0.123%    100, 99.33    27/30, 16/20
D0         not ended       26       --         --         --        --        --            not ended
=========  ==============  =======  =========  =========  ========  ========  ============  ================

Power is on the workload at the typical corner in mW; lines and branches covered in percent.
Excerpts: ``runs/r36_a0_signoff_excerpt.txt``, ``runs/r36_a1_signoff_excerpt.txt``,
``runs/r36_b0_signoff_excerpt.txt``, ``runs/r36_c0_signoff_excerpt.txt``,
``runs/r36_d0_signoff_partial_excerpt.txt`` and ``runs/r36_c0_rtl_alone_excerpt.txt``.

* A0: survivor 14 (the synchronizer flop never reset, as in A0's earlier runs). 44,543 logic cells.
* B0: survivors 13, 27, 28, 91, 104, 105, 108 and 109, those of run r35. Every rate goal met
  (passes every 292.7 cycles). Sign-off's own clock figures read a skew of 0.618 ns, where the
  flow's measure reads 0.538 ns; its clocks check passes.
* C0 failed two checks. Its RTL match left 5,652 registers of the RTL, nearly all the wavelet's
  arrays, and 5,640 of the final netlist without a partner, and failed on 5 of 6 items. The same
  check alone on the same layout and sources (``--only rtl -j 1``, after the full run's other
  checks had ended) paired them and passed 7 of 7, as C0's runs r28 and r35 and every other
  revision's runs of r36 did. This is listed as a ``tool:`` row in ``signoff/pending``, with the
  project's equivalence proof of the routed netlist standing in. Its gate-level runs stopped
  where all four geometry runs on the final netlist gave no verdict after the tool's 20
  minutes, which left changes, stream and cases unrun, as in release run r31; they ran beside
  three other sign-off runs. Survivors 13, 28, 29, 91, 104, 105 and 108, those of run r35.
* D0 passed 26 checks, the bench with the large-display window (292.0 in all 20 windows) among
  them, and failed gatesim: the gate-level copies of its geometry run gave no verdict after the
  tool's 20 minutes, which left changes, stream and cases unrun. At the gate-level speed of this
  run, about 5 us simulated a second, geometry's 11 ms take about 37 minutes and the cases run's
  17 ms about 57, against 40 at ``patience = 2``, so the cases run would not end either. Its
  mutant check had not ended when the work landed, so the run has no verdict and D0's figures in
  ``runs/signoff.csv`` are still run r30's. Its excerpt holds the group lines up to then.
  Sign-off's function checks on D0 alone (``--only lock,design,bench,mutants -j 4``) passed:
  27 of 30 and 17 of 20 mutants caught, survivors 13 (the synchronizer flop), 27 and 29 (the
  copy's second valid and a use-count bit, B0's 28 and 27), and control 91, 98 and 105 (the text
  compare's lower half and the copy's ranking of carried entries).
* A1: the ECO on A0's layout of run r36 took 1 spare gate for the starved rule and 18 for
  ``budget_starved`` (commit 9192f17 takes the inverted budget event from a rebuffered copy, since
  the repair had left the event's own net at the fanout limit); no cell added, removed or moved,
  and the XOR of the 12 base layers empty. Its slacks are A0's to the picosecond. Survivor 14, as
  in A0. 44,646 logic cells.
