r25: B0 sign-off with the bench of run b10
==========================================

B0 was signed off at commit 991d6f9 with ``make signoff-b0 THREADS=8 SIGNOFF_ARGS=--record`` in
the working build. Only the bench had changed since run r24 (``tb/pxe_tb_b0.svh``), so the
layout, views and the project's own checks were those of r22 and passed again, and the sign-off
step ran its checks on them with the new bench. It ended ``SIGNOFF PASS``, 29 passed, with
frozen, rebuilt, levels, faults and record not applicable (excerpt
``runs/r25_b0_signoff_excerpt.txt``). ``--record`` wrote the same figures to
``runs/signoff.csv`` as run r24, so the file did not change.

==============================  ================  ================
Figure                          r24               r25
==============================  ================  ================
mutants, all                    28 of 30 (93.3%)  29 of 30 (96.7%)
mutants, control                19 of 20 (95%)    19 of 20 (95%)
survivors                       13, 29; 110       13; 110
coverage, lines and branches    99.68%, 99.11%    99.68%, 99.11%
refine1_subblock_cycles         69.3              69.3
refine1_tile_cycles             292               292
refine2_subblock_cycles         93.6              93.6
sweep_refine_subblock_cycles    92.4              92.4
sweep_detect_pixels_per_cycle   1.328             1.328
bench runs, whole run           43.5 s            41.8 s
bench runs, alone               29.8 s            34.1 s
geometry run, alone             16.3 s            18.7 s
setup, hold (sign-off)          +0.689, +0.057    +0.689, +0.057
==============================  ================  ================

B0 now catches as many drawn mutants as release 1.0 does in A0 (29 of 30 and 19 of 20). The
survivors are mutant 13, as in A0 (run b04), and scheduler mutant 110, which changes only when
a base goes out (run b09).

The bench times are the sums of the processor times that the twelve runs' logs give, which is
what sign-off counts: inside this run, where the other checks share the machine and sign-off
noted that the runs took 42 s in all and that over 40 s makes its gate-level and mutant checks
slow, and in ``signoff run signoff/pxe_encoder_b0.toml -D build=build/b0 --only bench`` run
alone afterwards on the same build, with an output folder of its own. The tests are described
in run b10.
