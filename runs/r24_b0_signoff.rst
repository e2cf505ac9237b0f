r24: B0 sign-off with the bench of run b09
==========================================

B0 was signed off at commit af1b28f with ``make signoff-b0 THREADS=8 SIGNOFF_ARGS=--record`` in
the working build. Only the bench had changed since run r22 (``tb/pxe_tb_b0.svh``), so the
layout, views and the project's own checks were those of r22 and passed again, and the sign-off
step ran its checks on them with the new bench. It ended ``SIGNOFF PASS``, 29 passed, with
frozen, rebuilt, levels, faults and record not applicable (excerpt
``runs/r24_b0_signoff_excerpt.txt``). It is a run of the working build, not a release run:
release 1.1 stays commit 298d21e (run r23).

==============================  ================  ================
Figure                          r22               r24
==============================  ================  ================
mutants, all                    27 of 30 (90%)    28 of 30 (93.3%)
mutants, control                17 of 20 (85%)    19 of 20 (95%)
survivors                       3, 13, 29;        13, 29;
                                94, 95, 110       110
coverage, lines and branches    99.68%, 99.11%    99.68%, 99.11%
refine1_subblock_cycles         69.3              69.3
refine1_tile_cycles             292               292
refine2_subblock_cycles         93.5              93.6
sweep_refine_subblock_cycles    92.9              92.4
sweep_detect_pixels_per_cycle   1.327             1.328
bench runs, seconds in all      28.2              43.5
setup, hold (sign-off)          +0.689, +0.057    +0.689, +0.057
power on the workload           116.43 mW         116.43 mW
==============================  ================  ================

The sweep run's window with a stalled address channel comes before the two-plane windows, so
those start from another state, and the two figures beside the sweep moved by 0.5 cycles and
0.001 pixels a cycle. ``--record`` wrote them to ``runs/signoff.csv``.

The twelve bench runs took 43.5 s inside this run, where the other checks share the machine, and
sign-off noted that runs over 40 s in all make the gate-level and mutant checks slow; the bench
run alone (``signoff run ... --only bench`` on the same build) took 29.8 s. The run is described
with the tests in run b09.
