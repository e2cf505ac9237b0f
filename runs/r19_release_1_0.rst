r19: release 1.0
================

Run r19 is the release run of both revisions on a fresh clone of commit 353d3a9 with an empty
build folder, on 8 threads::

    make signoff THREADS=8 SIGNOFF_ARGS=--release
    make signoff-a1 THREADS=8 SIGNOFF_ARGS=--release

Both ended ``SIGNOFF PASS`` with nothing open. The excerpts are
``runs/r19_a0_release_excerpt.txt`` and ``runs/r19_a1_release_excerpt.txt``.

=================================  ======================================  ======================================
Figure                             A0 (``pxe_encoder``)                    A1 (``pxe_encoder_a1``)
=================================  ======================================  ======================================
verdict                            ``SIGNOFF PASS``, 30 passed             ``SIGNOFF PASS``, 31 passed
not applicable                     frozen, rebuilt, levels, faults         rebuilt, levels, faults
own steps before sign-off          layout, views, final-checks,            A0 layout, eco, A1 GDS, A1 synthesis,
                                   equivalence, four-state                 views, eco-count, xor, equivalence
setup slack, sign-off              +0.960 ns                               +0.960 ns
hold slack, sign-off               +0.052 ns                               +0.052 ns
power on the workload              102.66 mW                               102.66 mW
IR drop, worst rail                0.073%                                  0.073%
lines, branches covered            99.65%, 98.84%                          99.65%, 98.84%
mutants caught (all, control)      96.7%, 95%                              96.7%, 85%
logic cells                        44,550                                  44,548
cells added or moved (frozen)      --                                      0, 0
record                             18 of 18 within 2%                      18 of 18 within 2%
=================================  ======================================  ======================================

The final DEFs of A0 and A1 are the same files as those of runs r17 and e01 (``cmp``), so the
flow and the ECO repeat exactly on a pinned thread count. The layout step took 1,572 s, A0's
sign-off 1,021 s, the layer XOR 265 s and A1's sign-off about 18 minutes.

At ``--release`` the kit's extra DRC rules are left out for a design of over 10,000 cells, as
sign-off notes, and the density rules are not run, for the reason in
``signoff/pxe_encoder.toml``. No ``[[fault]]`` is listed.
