e01: the A1 metal-only ECO
==========================

Run e01 built A1 from the final A0 layout of run r17 with ``make eco``, then ran ``make
synth-a1``, ``make final-a1``, ``make eco-count``, ``make xor``, ``make equiv-final-a1`` and
``make views-a1``, and the whole sign-off of A1 with ``signoff run signoff/pxe_encoder_a1.toml
--record``. The RTL is that of commit 1193c62, whose A1 status logic has two registers. The
stage was first written and tried on two earlier A0 layouts, one built from commit 317fc06 and
one with the flow of r15, with an A1 status logic of three registers; those trials are kept
below where they decided something. The ECO stage took under a minute on 8 threads, and its
detailed route a few seconds.

How the changes are built
-------------------------

The starved-link rule moves input B of ``u_governor.u_text_low_term`` from its tie-low net to
the net of the nearest spare tie-high. The status bit is built from 2 spare flops, 6 inverters,
9 NAND2 and 1 NOR2, 18 spare cells. The combinational nets of A0 carry no RTL names, so ``flow/eco_plan.py``
simulates the A0 netlist over each set of registers that a function depends on. It finds the net
that decodes credit = 0 in the fan-in of ``u_reg_port.rdata_hold[2]``, and covers the clear
strobe and the read of bit 3 with nets whose function is a conjunction of the register port's
bits (address, request, write flag, ``csr_wdata[3]``). The planned gates are simulated against
the RTL's next-state equations on 4,096 random states before anything is written. The read OR is
placed in front of the D pin of ``u_reg_port.rdata_hold[3]``.

Each gate takes the unused spare nearest the pins it joins. Only the touched nets lose their
wires. On r17 the route left no antenna violation, so no spare diode was needed; on one of the
trial layouts the router bridged one antenna with a jumper. The router also moved wires of 3
nets that have no new pins.

Results
-------

A1's figures are from ``build/a1/pnr/12_final.rpt``, ``eco.rpt`` and ``eco_count.rpt``, at both
corners on the extracted layout. A0's are from r17's ``12_final.rpt`` and, for the paths, from
the ECO session on A0's parasitics before any edit.

===============================================  ============  ============
Figure                                           A0 (r17)      A1
===============================================  ============  ============
spare cells, starved-link rule                   0             1 (tie-high)
spare cells, budget-starved status               0             18
cells added, removed, moved or resized           --            0
nets with new pins, new nets                     --            28, 16
nets rerouted without new pins                   --            3
router violations, antenna nets after route      0, 0          0, 0
setup slack, worst (flow)                        +0.993 ns     +0.993 ns
hold slack, worst (flow, fast corner)            +0.094 ns     +0.094 ns
setup slack through the kept cell                +2.270 ns     no path
setup slack at ``credit_zero_run``               no path       +5.420 ns
setup slack at ``budget_starved``                no path       +3.956 ns
setup slack at ``rdata_hold[3]``                 +3.649 ns     +3.371 ns
setup slack, sign-off                            +0.960 ns     +0.960 ns
hold slack, sign-off                             +0.052 ns     +0.052 ns
base layers by XOR (12)                          --            all empty
metal and via layers that differ                 --            9
===============================================  ============  ============

The tie-high on B holds the kept cell's output at 1, so the timer propagates the constant and no
path ends through the cell in A1 (``a1_path_constant 1``). The logic that fed input A now ends
there unconstrained. The 0.4 ns kept in A0 for a detour through spares was therefore not needed.

``make xor`` compared Activ, GatPoly, Cont, pSD, NWell and the other base layers of the two GDS
files, the Activ and GatPoly fill included, and found nothing. The changed metal and via layers
are Metal1 to Metal5 and Via1 to Via4. These lines are from ``build/a1/base_xor.rpt``::

    base  Activ.filler               1/22  shapes      6182      6182  xor       0 polygons         0.0000 um2
    base  NWell.drawing             31/0   shapes   1080087   1080087  xor       0 polygons         0.0000 um2
    metal Metal3.drawing            30/0   shapes   2405728   2405937  xor     124 polygons       472.9112 um2
    metal Metal5.drawing            67/0   shapes     70335     70387  xor      27 polygons       298.1480 um2
    base_layers_compared 12
    PASS

The equivalence checker proved the A1 routed netlist equal to the RTL read with
``PXE_REV_A1`` (exit 0). The same A1 netlist against the RTL without the define ended
NOT-EQUIVALENT (exit 1) on ``reg_rdata[3]``, as it should.

On the two trial layouts the stage chose other spares and gave the same counts for the logic of
the time (1 and 20 spare gates, no cell added or moved), and both A1 netlists proved equivalent.
After the status logic lost its redundant register, the plan needs 18.

Checks seen to fail
-------------------

* ``scripts/eco_count.py`` failed on a copy of the A1 DEF with ``u_csr.net_reset_seen`` moved
  by one site (``FAIL 1 cells moved``), and on a copy in which a gate of the status logic also
  hangs on the tie-high of the starved-link rule (``FAIL 20 spares used by the changes
  budget_starved, starved_rule together``).
* ``scripts/base_xor.py`` failed on a copy of the A1 GDS with one ``sg13g2_nand2_1`` shifted by
  one site, on Activ, GatPoly, Cont and pSD.
* The plan's own simulation stopped on a plan in which one NAND2 of the clear path was made a
  NOR2 (``planned next state of budget_starved differs from the RTL``).

Sign-off
--------

The whole sign-off of A1 on this layout ended ``SIGNOFF PASS pxe_encoder_a1: 30 passed``, with
rebuilt, levels, faults and record not applicable (record because the run wrote A1's rows of
``runs/signoff.csv``). frozen kept ports, placement, base layers, clock tree, pins, pin order
and outline against r17's final DEF, and counted 0 cells added or moved and 47 nets rerouted
(its count includes the nets whose pins did not change). The excerpt is
``runs/e01_signoff_excerpt.txt``::

    PASS  frozen       7 of 7 items passed, 429 s
    PASS  lvs          12 of 12 items passed, 1094 s
    PASS  drc          3 of 3 items passed, 1143 s
    SIGNOFF PASS pxe_encoder_a1: 30 passed; not applicable: rebuilt, levels, faults, record

A first trial on an earlier layout tapped a repair inverter of ``budget_event`` and two reset
nets of ``u_csr`` that already drove 8 pins, and sign-off's electrical check failed on fanout::

    FAIL  electrical   13 of 19 items passed, 254 s
            fail fanout/func/slow_1p08V_125C: 3 pins over; worst rebuffer6720/Y 11 (at most 8),
            rebuffer10029/X 9 (at most 8)

The plan now takes an existing net only while its loads stay within the library's fanout limit
of 8, and the stage takes the nearest ``u_csr`` reset net with room for one more load. A net
that would still pass the limit stops the stage.

Not checked
-----------

* The router moved wires of 3 nets that the ECO did not touch. Only the layer XOR and sign-off
  judge them.
* The stage's fallback to spare antenna diodes was not exercised, because no antenna violation
  was left on r17 and the only one on a trial layout was bridged by the router.
* Two spare tie-high cells now drive no load, because their flops moved to the core reset.
  Sign-off's structure check passed with them.
* The kit's extra DRC rules and its density rules were not run, as for A0.
