r22: B0's layout and sign-off with overlapped passes
====================================================

B0 was built at commit 5f2a2eb with ``make signoff-b0 THREADS=8`` in the working build: the
RTL of run b08 (packed valid bits in the scheduler, passes overlapped in the transform) and its
bench. Layout, views, the abstract check, the final checks, the equivalence proof and the
four-state check passed. The sign-off step was stopped two minutes in and started again by hand
on the same build with ``--record``, so that ``runs/signoff.csv`` holds this layout's figures.
It ended ``SIGNOFF PASS``, 29 passed, with frozen, rebuilt, levels, faults and record not
applicable (excerpt ``runs/r22_b0_signoff_excerpt.txt``). It is a run of the working build, not
the release run.

Layout
------

======================================  =================  =================
Figure                                  B0 (r20)           B0 (r22)
======================================  =================  =================
synthesized cells, logic cells          55,688, 51,863     56,442, 52,496
flip-flops                              15,355             15,466
starting utilization (53%'s counting)   57.36%             57.66%
placed cell area                        1,593,602 um2      1,599,907 um2
gcell edges over the reserve            402                358
router violations                       0                  0
flow setup, slow corner                 +1.053 ns          +0.821 ns
flow hold, fast corner                  +0.093 ns          +0.092 ns
clock insertion, skew, SRAM lead        2.27, 0.51, 0.096  1.97, 0.21, 0.071
core reset tree: loads, depth           1,108, 4           1,164, 4
core reset arrival, recovery (slow)     3.878, +5.784 ns   4.210, +5.336 ns
core reset removal (fast)               +0.457 ns          +0.424 ns
spares (placed area, reach)             3.90%, 56.3 um     3.88%, 56.3 um
======================================  =================  =================

The flow's worst setup path moved from a state bank's read to the plane coder's count of
packed bits (``u_plane_coder.phase[1]`` to ``pk_bits[33]``), which the placement of this
netlist left 0.23 ns longer; sign-off times the same path at +0.689 ns. The timing summary of
the integration notes comes from ``make timing-summary-b0`` on this layout
(``runs/r22_b0_timing_summary.txt``).

A routed layout of the packed scheduler change alone, before the transform change, came out of
the flow's final check with 0.903 ns of clock skew against the limit of 0.6 ns (2.755 ns
insertion), and was used only for sign-off's RTL match of run b08. This layout's tree has
0.213 ns.

Sign-off
--------

=================================  ======================================
Figure                             B0 (r22)
=================================  ======================================
setup, hold slack                  +0.689 ns, +0.057 ns
IR drop, worst rail                0.108% (VSS)
power on the workload (typical)    116.43 mW
lines, branches covered            99.68%, 99.11%
mutants caught (all, control)      27 of 30, 17 of 20
RTL match                          every register; 68 of 49,150 compare
                                   points on 20,000 random cycles
logic cells (size)                 52,496
goals                              9 of 9
=================================  ======================================

Rate figures of sign-off's bench run: refine1_subblock_cycles 69.3 (72), refine1_tile_cycles
292 (320), refine2_subblock_cycles 93.5 (96), sweep_refine_subblock_cycles 92.9 (96) and
sweep_detect_pixels_per_cycle 1.327 (1.172).

Mutants that survive
--------------------

* All modules: 3 (a held base candidate's age read from its second at use count 0), 13 (a
  synchronizer stage without reset, as in A0) and 29 (bit 1 of bank 3's picture use count
  stuck at 0 after an increment).
* Control: 94 (a due detect burst no longer goes ahead of a ready encode burst), 95 (the text
  slot's merge always takes a later bank's valid candidate on the upper half of the key) and
  110 (every entry may become a bank's second base entry, eligible or not).

Mutant 94 is mutant 95 of run r20; run b08 explains why the sweep run does not see it. The
numbers of the others follow the new RTL. No test was added for these in this run.
