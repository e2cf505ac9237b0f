r23: release 1.1
================

Run r23 is the release run of all three revisions on fresh clones of commit 298d21e, each with
an empty build folder, on 8 threads::

    make signoff THREADS=8 SIGNOFF_ARGS=--release
    make signoff-a1 THREADS=8 SIGNOFF_ARGS=--release
    make signoff-b0 THREADS=8 SIGNOFF_ARGS=--release

A0 and A1 ran in one clone, one after the other, since A1 starts from A0's layout; B0 ran in a
second clone. All three ended ``SIGNOFF PASS`` with nothing open. The excerpts are
``runs/r23_a0_release_excerpt.txt``, ``runs/r23_a1_release_excerpt.txt`` and
``runs/r23_b0_release_excerpt.txt``.

The same commands ran first in two clones kept in the build cache. They ended ``SIGNOFF PASS``
as well, with the same figures, but had no locked limits beside them, so sign-off's lock check
had nothing to compare there. The clones of r23 stand beside the locked files, and their lock
checks passed. B0's first run there shared the machine with two other runs, and the kernel
stopped the GDS fill for lack of memory; the views step made the GDS again and sign-off passed,
but ``make signoff-b0`` counted the failed layout step, so B0 ran once more alone in a fresh
clone, and that run is the one given here.

=================================  ======================  ======================  ======================
Figure                             A0                      A1                      B0
=================================  ======================  ======================  ======================
verdict                            PASS, 30 passed         PASS, 31 passed         PASS, 30 passed
setup slack, sign-off              +0.960 ns               +0.960 ns               +0.689 ns
hold slack, sign-off               +0.052 ns               +0.052 ns               +0.057 ns
power on the workload              102.66 mW               102.67 mW               116.43 mW
IR drop, worst rail                0.073%                  0.073%                  0.108%
lines, branches covered            99.65%, 98.84%          99.65%, 98.84%          99.68%, 99.11%
mutants caught (all, control)      29 of 30, 19 of 20      29 of 30, 19 of 20      27 of 30, 17 of 20
logic cells                        44,550                  44,548                  52,496
rate goals                         --                      --                      9 of 9 goals met
record                             within 2%               within 2%               within 2%
=================================  ======================  ======================  ======================

A0's and A1's final DEFs and A0's synthesized netlist are the same files as release 1.0's (run
r19), and B0's final DEF and netlist are the same files as those of run r22 (``sha256sum``), so
the flow repeats exactly on a pinned thread count. B0's rate figures are those of r22: 69.3,
292, 93.5, 92.9 and 1.327.

A0's layout step took 1,510 s and its sign-off 1,241 s; A1's layer XOR 313 s and its sign-off
1,237 s (75 minutes for both in one clone). B0's layout step took 1,635 s and its sign-off
1,197 s (48 minutes). The project's CI (``make ci``) on a fresh clone of the same commit, with
an empty home folder, passed 10 of 10 steps in 15 minutes.

At ``--release`` the kit's extra DRC rules are left out for a design of over 10,000 cells, as
sign-off notes, and the density rules are not run, for the reason in
``signoff/pxe_encoder.toml``. No ``[[fault]]`` is listed.
