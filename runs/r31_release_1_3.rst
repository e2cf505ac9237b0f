r31: release 1.3 cut at commit 838d1d6
======================================

Release 1.3 is to add revision D0, the 2560x1600 derivative, to A0, A1, B0 and C0. Commit 838d1d6
carries D0's recorded sign-off figures of run r30, the bench with D0's ranking checks, and an
empty pending list. Run r31 is the release run of all five revisions on fresh clones of that
commit beside the locked files, on 8 threads::

    make signoff-d0 THREADS=8 SIGNOFF_ARGS='--release -j 6'
    make signoff THREADS=8 SIGNOFF_ARGS='--release -j 4'
    make signoff-a1 THREADS=8 SIGNOFF_ARGS='--release -j 4'
    make signoff-b0 THREADS=8 SIGNOFF_ARGS='--release -j 4'
    make signoff-c0 THREADS=8 SIGNOFF_ARGS='--release -j 4'

D0, B0 and C0 ran in clones of their own, and A0 and A1 in a fourth, one after the other. C0's
first release sign-off step was stopped after 95 minutes: its gate-level geometry run on the final
netlist ran past the tool's 20-minute time-out (an empty log at the time-out) while the CI run
below shared the machine. Its own checks had passed (layout up to date, views, abstract, floorplan
and clock checks, equivalence, four-state). Its sign-off step then ran again alone in the same
clone, ``signoff run signoff/pxe_encoder_c0.toml -D build=build/c0 --release``, which is the
step that ``make signoff-c0`` ends with. In the second attempt too, with only C0's run on the
machine, the gate-level geometry run from all ones on the final netlist ended at the time-out with
an empty log after 20 minutes, so C0 fails gatesim at this release, where release 1.2's run passed.
C0's bench runs took 107 s together under sign-off's simulator in run d01 (geometry 43 s), against
77 to 88 s at release 1.2. The second attempt ended ``SIGNOFF FAIL`` with 29 groups passing and
gatesim failing on that run alone (``runs/r31_c0_release_excerpt.txt``); its record check passed on
23 figures and its goals on 10 of 10. Release 1.3 is therefore not complete: C0 needs
its gate-level runs within the time-out (a shorter geometry run, or the time-outs doubled in its
configuration as D0's are) and a new release run. The
clones had been made at commit 11fd7fd and later, once the layout's scripts and every revision's
RTL stood, and their layouts were built there one GDS fill at a time, since the kit's filler took
up to 22 GB and two fills were killed by the kernel when three ran at once. Each clone then took
commit 838d1d6 with ``git pull``, which changed no input of a layout, so make found every layout
up to date, and the release run went on from there: views, the own checks and sign-off. The
``-j`` limits kept three sign-off runs side by side within memory.

Every final DEF of A0, A1, B0 and C0 is the same file as the one built from release 1.2's commit
a011a3f in a clone of its own (``cmp``), and A0's, A1's, B0's and C0's synthesized netlists match
release 1.0's, 1.1's and 1.2's checksums. D0's final DEF is the same file as its working build's
of runs d02 and r30, which also came out the same on 2 and 8 threads. The excerpts are
``runs/r31_*_release_excerpt.txt``.

=================================  ==============  ==============  ==============  ==============  ==============
Figure                             A0              A1              B0              C0              D0
=================================  ==============  ==============  ==============  ==============  ==============
verdict                            PASS, 30        PASS, 31        PASS, 30        gatesim fails   PASS, 30
setup slack, sign-off              +0.960 ns       +0.960 ns       +0.689 ns       --              +0.043 ns
hold slack, sign-off               +0.052 ns       +0.052 ns       +0.057 ns       --              +0.057 ns
power on the workload              102.66 mW       102.67 mW       116.43 mW       --              81.08 mW
IR drop, worst rail                0.073%          0.073%          0.108%          --              0.210%
lines, branches covered            99.65, 98.84%   99.65, 98.84%   99.68, 99.11%   --              100, 99.76%
mutants caught (all, control)      29/30, 19/20    29/30, 19/20    29/30, 19/20    --              28/30, 19/20
bench runs, sign-off's simulator   28 s            37 s            44 s            --              135 s
sign-off step                      3,177 s         3,367 s         3,520 s         --              6,406 s
=================================  ==============  ==============  ==============  ==============  ==============

A0's, A1's and B0's figures equal release 1.2's. D0's equal its working run r30's, and its record
check passed on all 24 figures; its coverage and mutants are counted by the bench alone, as a
release counts them. D0's survivors at the release are 13 (a synchronizer's first stage that is
never reset, as in every revision), 30 (bank 3's picture second, which only D0's extra bench
catches, on a loaded large screen) and control mutant 108 (``interval_parity`` stuck at 0, the
counterpart of C0's 108, which C0's bench catches through the clamped screen's decision time but
D0's bench does not; run r30, which counted the extra bench, caught it). The D0
sign-off step took 6,406 s, most of it in the gate-level runs of the full-size screen beside the
other clones' runs.

At ``--release`` the kit's extra DRC rules are left out for a design of over 10,000 cells, as
sign-off notes, and the density rules are not run, for the reason in ``signoff/pxe_encoder.toml``.
No ``[[fault]]`` is listed.

The project's CI (``.ci/run``, which calls ``make ci``) on a fresh clone of commit 1ec4bdd, which
adds only records and documents to the release commit, with an empty home folder, passed 12 of 12
steps in 1,854 s, with the five revisions' function checks side by side. It ran at a low priority
beside C0's release run, and D0's function check took 1,846 s of it.
