r18: A0 sign-off from a clean checkout
======================================

Run r18 is ``make signoff THREADS=8`` on a fresh clone of commit 1a8da2c, with its build folder
empty. Every step passed and sign-off ended ``SIGNOFF PASS``: 30 checks passed, record among
them, and frozen, rebuilt, levels and faults were not applicable.

=============  =========  ==================================================================
Step           Time       Result
=============  =========  ==================================================================
layout         1,518 s    synthesis to the filled GDS
views          16 s       GDS, LEF, netlist, Liberty and SPEF of both corners, SDC of both modes
final-checks   18 s       clock figures of all three clocks, floorplan and spares, scan shift
equivalence    15 s       routed netlist equal to the RTL
four-state     1 s        no unknown on the outputs after reset
signoff        1,123 s    ``SIGNOFF PASS pxe_encoder: 30 passed``
=============  =========  ==================================================================

The final DEF is the same file as that of run r17 (``cmp``), and sign-off's figures equal r17's
recorded ones: setup slack +0.960 ns, hold slack +0.052 ns, power 102.66 mW, 47,363 synthesized
cells and a die of 3,862,898 um2 under the locked 3,863,000. The excerpt is
``runs/r18_signoff_excerpt.txt``.

The bench of 1a8da2c holds the bank-merge phase and the unknown read data of run b04. The A1
phases of run b05 came later and leave A0's runs as they were, apart from the budget run's check
that ``STATUS.budget_starved`` reads 0 in A0.

Not run: the kit's extra DRC rules and its density rules, for the reasons in
``signoff/pxe_encoder.toml``.
