r29: release 1.2 at commit a011a3f
==================================

Release 1.2 adds revision C0, B0's function at lower power, to A0, A1 and B0. Commit a011a3f
carries C0's recorded sign-off figures of run r28 and an empty pending list. Run r29 is the
release run of all four revisions on fresh clones of that commit, each with an empty build
folder, on 8 threads::

    make signoff-c0 THREADS=8 SIGNOFF_ARGS=--release
    make signoff-b0 THREADS=8 SIGNOFF_ARGS=--release
    make signoff THREADS=8 SIGNOFF_ARGS=--release
    make signoff-a1 THREADS=8 SIGNOFF_ARGS=--release

C0 and B0 ran in clones of their own, and A0 and A1 in a third, one after the other, since A1
starts from A0's layout. All three clones stood beside the locked files, and each lock check
passed. The excerpts are ``runs/r29_a0_release_excerpt.txt``, ``runs/r29_a1_release_excerpt.txt``,
``runs/r29_b0_release_excerpt.txt`` and ``runs/r29_c0_release_excerpt.txt``.

B0's first sign-off step was killed by the kernel for memory after 1,344 s (its power group had
passed), while the three clones' sign-off runs held 47 GB together. Its layout, views and own
checks had passed. The sign-off step was then run again in the same clone, on the same build,
with ``make signoff-b0`` (every earlier step was up to date), beside A1's run alone.

=================================  ==================  ==================  ==================  ==================
Figure                             A0                  A1                  B0                  C0
=================================  ==================  ==================  ==================  ==================
verdict                            PASS, 30 passed     PASS, 31 passed     PASS, 30 passed     PASS, 30 passed
setup slack, sign-off              +0.960 ns           +0.960 ns           +0.689 ns           +0.849 ns
hold slack, sign-off               +0.052 ns           +0.052 ns           +0.057 ns           +0.032 ns
power on the workload              102.66 mW           102.67 mW           116.43 mW           70.50 mW
IR drop, worst rail                0.073%              0.073%              0.108%              0.062%
lines, branches covered            99.65%, 98.84%      99.65%, 98.84%      99.68%, 99.11%      99.70%, 98.66%
mutants caught (all, control)      29 of 30, 19 of 20  29 of 30, 19 of 20  29 of 30, 19 of 20  29 of 30, 18 of 20
goals met                          4 of 4              4 of 4              9 of 9              10 of 10
record                             within 2%           within 2%           within 2%           within 2%
=================================  ==================  ==================  ==================  ==================

C0's goals are the locked C0 limits: B0's five rate goals, the outline and 90 mW of power on the
workload. A0's final DEF, B0's final DEF and synthesized netlist, and C0's final DEF and
synthesized netlist are the same files as those of the working builds (``cmp``), and B0's and
A0's synthesized netlists match their releases' checksums (``runs/r26_netlists.sha256``,
``runs/r19_netlists.sha256``). A1's final DEF is the working build's too, and A0's and A1's netlists match release 1.0's checksums.

C0's control mutants are 18 of 20 by the locked bench alone, which is what a release counts.
Survivors 99 and 108 lie in C0's sweep logic and change only the banks' enables (run c03). The
locked bench's runs took 77 s of processor time in C0's run beside the other clones; sign-off
notes that over 40 s makes its gate-level and mutant checks slow.

The project's CI (``.ci/run``, which calls ``make ci``) on a fresh clone of commit 475f163, which
adds only records and documents to the release commit, with an empty home folder, passed 11 of 11
steps in 885 s, with the four revisions' function checks side by side. With C0's extra bench
counted there, C0's mutants were 29 of 30 and 20 of 20.

C0's whole run took 4,610 s, A0's and A1's together 6,117 s, and B0's second sign-off step 1,746 s. At ``--release`` the kit's
extra DRC rules are left out for a design of over 10,000 cells, as sign-off notes, and the
density rules are not run, for the reason in ``signoff/pxe_encoder.toml``. No ``[[fault]]`` is
listed.
