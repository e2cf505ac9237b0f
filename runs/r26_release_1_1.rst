r26: release 1.1 at commit 155ac04
==================================

Release 1.1 was first cut at commit 298d21e (run r23). B0 then caught 27 of 30 and 17 of 20
drawn mutants, against release 1.0's 29 of 30 and 19 of 20, which revision B0 was to reach.
B0's bench gained the checks of runs b09 and b10, which bring it to 29 of 30 and 19 of 20, and
release 1.1 was cut again at commit 155ac04. Since 298d21e, sign-off's inputs have changed only
in B0's bench (``tb/pxe_tb_b0.svh``); the other commits are records and documents.

Run r26 is the release run of all three revisions on fresh clones of commit 155ac04, each with
an empty build folder, on 8 threads::

    make signoff THREADS=8 SIGNOFF_ARGS=--release
    make signoff-a1 THREADS=8 SIGNOFF_ARGS=--release
    make signoff-b0 THREADS=8 SIGNOFF_ARGS=--release

A0 and A1 ran in one clone, one after the other, since A1 starts from A0's layout; B0 ran at the
same time in a second clone. Both clones stood beside the locked files, and each lock check
passed. All three ended ``SIGNOFF PASS`` with nothing open. The excerpts are
``runs/r26_a0_release_excerpt.txt``, ``runs/r26_a1_release_excerpt.txt`` and
``runs/r26_b0_release_excerpt.txt``.

=================================  ======================  ======================  ======================
Figure                             A0                      A1                      B0
=================================  ======================  ======================  ======================
verdict                            PASS, 30 passed         PASS, 31 passed         PASS, 30 passed
setup slack, sign-off              +0.960 ns               +0.960 ns               +0.689 ns
hold slack, sign-off               +0.052 ns               +0.052 ns               +0.057 ns
power on the workload              102.66 mW               102.67 mW               116.43 mW
IR drop, worst rail                0.073%                  0.073%                  0.108%
lines, branches covered            99.65%, 98.84%          99.65%, 98.84%          99.68%, 99.11%
mutants caught (all, control)      29 of 30, 19 of 20      29 of 30, 19 of 20      29 of 30, 19 of 20
mutant survivors                   13; 108                 13; 108                 13; 110
rate goals                         --                      --                      9 of 9 goals met
record                             within 2%               within 2%               within 2%
=================================  ======================  ======================  ======================

A0's and A1's synthesized netlists match release 1.0's checksums (``runs/r19_netlists.sha256``,
``sha256sum -c``), and A0's and A1's final DEFs, B0's final DEF, final netlist and synthesized
netlist are the same files as those of the working build (``sha256sum``), which run r23 had
found to be release 1.0's and run r22's. The flow repeated exactly on the pinned thread count. B0's
rate figures are 69.3, 292, 93.6, 92.4 and 1.328, as in runs r24 and r25.

A0's layout step took 1,400 s and its sign-off 1,401 s; A1's layer XOR 271 s and its sign-off
1,251 s. B0's layout step took 1,559 s and its sign-off 1,456 s. The two clones shared the
machine, which held at most 36 GB in use. Sign-off counted 42 s of processor time for B0's
twelve bench runs (their wall time was 75.6 s beside A0's run), and noted that over 40 s makes
its gate-level and mutant checks slow.

The project's CI (``.ci/run``, which calls ``make ci``) on a fresh clone of the same commit, with
an empty home folder, passed 10 of 10 steps in 1,245 s while A1's release run shared the
machine. Its function steps gave 29 of 30 and 19 of 20 mutants for A0, A1 and B0.

At ``--release`` the kit's extra DRC rules are left out for a design of over 10,000 cells, as
sign-off notes, and the density rules are not run, for the reason in
``signoff/pxe_encoder.toml``. No ``[[fault]]`` is listed.
