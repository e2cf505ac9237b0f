r21: A0 and A1 with B0 in the tree
===================================

B0 added its own unit files, ``ifdef PXE_REV_B0`` blocks in three shared RTL files, B0-only flow
stages and bench phases that run in every revision (the bank merge in A1, the port at its
limits). A0 and A1 must still pass as released, so a clean checkout of 431e783 ran ``make
signoff THREADS=8`` and then ``make signoff-a1 THREADS=8``.

============================  ===========================  ===========================
Figure                        A0                           A1
============================  ===========================  ===========================
verdict                       SIGNOFF PASS, 29 passed      SIGNOFF PASS, 30 passed
setup and hold slack          +0.960 ns, +0.052 ns         +0.960 ns, +0.052 ns
lines and branches covered    99.645%, 98.836%             99.647%, 98.839%
mutants (all, control)        29 of 30, 19 of 20           29 of 30, 19 of 20
bench time, 12 runs           30.8 s                       30.5 s
power on the workload         102.665 mW                   102.667 mW
============================  ===========================  ===========================

* A0's synthesized netlist and final DEF are the same files as release 1.0's (run r19): the
  netlist by its SHA-256 sum (``make netlist-check``, also in CI), the DEF compared byte for
  byte. A1's netlist has release 1.0's sum too, and A1's final DEF is release 1.0's.
* A1 now catches 19 of 20 control mutants, where release 1.0 caught 17, because the bank-merge
  phase runs in A1 and catches mutants 97 and 104 there.
* The lock check reads as not applicable in a checkout without the locked files beside it.
  ``signoff lock`` passes in the working copy.

Later commits up to the one that records this run changed B0-only files, B0-only branches of the
bench and flow, and the pin script ``flow/pins.tcl``. A0's final DEF from the changed pin script
was compared again with release 1.0's and is the same file. A0 and A1 were not run through
sign-off again after 431e783.

The excerpt of both runs is ``runs/r21_a0_a1_excerpt.txt``.
