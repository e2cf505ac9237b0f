e01: the A1 metal-only ECO
==========================

Run e01 built A1 from A0 with ``make eco``, then ran ``make final-a1``, ``make eco-count``,
``make xor``, ``make equiv-final-a1`` and ``make views-a1``. A0 was built in the same tree from
the RTL of commit 317fc06 with ``make build/flow/pnr/12_final.def THREADS=8`` and its GDS with
``make build/flow/pnr/pxe_encoder.gds``. A second A0 database, whose cell area (1,375,186 um2)
and kept-cell slack (+1.706 ns) are those of run r15, was given as ``A0_PNR`` and ``A0_SYNTH`` to
check that the stage finds its nets by query alone. The ECO stage took under a minute on 8
threads, and its detailed route took 2 seconds.

How the changes are built
-------------------------

The starved-link rule moves input B of ``u_governor.u_text_low_term`` from its tie-low net to
the net of the nearest spare tie-high. The status bit is built from 3 spare flops, 5 inverters,
11 NAND2 and 1 NOR2. The combinational nets of A0 carry no RTL names, so ``flow/eco_plan.py``
simulates the A0 netlist over each set of registers that a function depends on. It finds the net
that decodes credit = 0 in the fan-in of ``u_reg_port.rdata_hold[2]``, and covers the clear
strobe and the read of bit 3 with nets whose function is a conjunction of the register port's
bits (address, request, write flag, ``csr_wdata[3]``). The planned gates are simulated against
the RTL's next-state equations on 4,096 random states before anything is written. The read OR is
placed in front of the D pin of ``u_reg_port.rdata_hold[3]``.

Each gate takes the unused spare nearest the pins it joins. Only the touched nets lose their
wires, and the router bridged one antenna with a jumper, so no spare diode was needed. The
router also moved wires of 4 nets that have no new pins.

A first e01 run tapped a repair inverter of ``budget_event`` for the inverted event, and two
reset nets of ``u_csr`` that already drove 8 pins. Sign-off's electrical check then failed on
fanout::

    FAIL  electrical   13 of 19 items passed, 254 s
            fail fanout/func/slow_1p08V_125C: 3 pins over; worst rebuffer6720/Y 11 (at most 8),
            rebuffer10029/X 9 (at most 8)

The plan now takes an existing net only while its loads stay within the library's fanout limit
of 8, and the stage takes the nearest ``u_csr`` reset net with room for one more load. A net
that would still pass the limit stops the stage. The inverted event now costs one more spare
inverter. In that first run lvs, frozen, equiv and slack had passed.

Results
-------

A1's figures are from ``build/a1/pnr/12_final.rpt``, ``eco.rpt`` and ``eco_count.rpt``, at both
corners on the extracted layout. A0's worst slacks are from its own ``12_final.rpt``, and its
path slacks from the ECO session on A0's parasitics, before any edit.

===============================================  ============  ============
Figure                                           A0            A1
===============================================  ============  ============
spare gates, starved-link rule                   0             1 (tie-high)
spare gates, budget-starved status               0             20
cells added, removed, moved or resized           --            0
nets with new pins, new nets                     --            32, 18
nets rerouted without new pins                   --            4
router violations, antenna nets after route      0, --         0, 0
setup slack, worst                               +1.027 ns     +1.029 ns
hold slack, worst (fast corner)                  +0.073 ns     +0.073 ns
setup slack through the kept cell                +2.093 ns     no path
setup slack at ``budget_seen``                   no path       +6.440 ns
setup slack at ``credit_zero_run``               no path       +5.376 ns
setup slack at ``budget_starved``                no path       +3.365 ns
setup slack at ``rdata_hold[3]``                 +3.548 ns     +3.042 ns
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
    base  Cont.drawing               6/0   shapes  14572854  14572854  xor       0 polygons         0.0000 um2
    metal Metal2.drawing            10/0   shapes   5818094   5818205  xor     253 polygons       152.2859 um2
    metal Metal5.drawing            67/0   shapes     73732     73769  xor      23 polygons       479.6780 um2

The equivalence checker proved the A1 routed netlist equal to the RTL read with
``PXE_REV_A1`` (exit 0). The same A1 netlist against the RTL without the define ended
NOT-EQUIVALENT (exit 1) on ``reg_rdata[3]``, as it should.

On the second A0 the stage chose other spares and gave the same counts (1 and 20 spare gates,
no cell added or moved). Setup slack stayed at +0.777 ns, ``rdata_hold[3]`` went from +3.485 to
+2.874 ns and the slowest new register had +2.509 ns. That A1 also proved equivalent.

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

``signoff run signoff/pxe_encoder_a1.toml --only lvs,frozen,equiv,slack,electrical -D
build=build/a1`` judged the A1 of the fixed stage, with the A1 RTL synthesized by ``make
synth-a1`` as its synthesized netlist. The run took 14 minutes, most of it in lvs::

    PASS  equiv        6 of 6 items passed, 183 s
    PASS  frozen       7 of 7 items passed, 199 s
    PASS  electrical   19 of 19 items passed, 266 s
    PASS  slack        42 of 42 items passed, 268 s
    PASS  lvs          12 of 12 items passed, 813 s
    figures: period_ns=8.474 setup_slack_ns=1.028 hold_slack_ns=0.027004
    SIGNOFF PARTIAL pxe_encoder_a1 (not signed off): 5 passed; ...

frozen kept ports, placement, base layers, clock tree, pins, pin order and outline against A0's
final DEF. The stage ran twice more after its report labels and the place of its router option
changed, and wrote a byte-identical DEF both times. The GDS differed from the judged one only in
the dates of its records.

Not checked
-----------

* The whole sign-off was not run. Of its checks, the bench and gate-level simulation of A1, rtl,
  structure, drc, antenna and the power checks are not judged here.
* The router moved wires of nets that the ECO did not touch, and its jumper changed one net's
  layers. Only the layer XOR and the partial sign-off above judge them.
* ``make scan-sim`` shifted all 16 chains of the A1 netlist (13,668 flops) with A0's chain
  list. The three used spare flops keep their chain pins.
* The stage's fallback to spare antenna diodes was not exercised, because the router's jumper
  cleared the only antenna violation.
* Three spare tie-high cells now drive no load, because their flops moved to the core reset.
  structure was not run to judge them.
