r20: B0's layout and sign-off
=============================

B0 was built with ``make signoff-b0 THREADS=8 SIGNOFF_ARGS=--record`` in the working build, and
after two bench fixes its sign-off command ran once more on the same layout with ``--record``, at
commit c5a1c12. The layout follows A0's floorplan scripts and outline with A0's pins,
plus three B0 stages: the reset tree, read registers moved beside their SRAM pins, and a repair
of limits on the routed database.

Layout
------

======================================  =================  =================
Figure                                  A0 (r17)           B0 (r20)
======================================  =================  =================
synthesized cells, logic cells          47,363, 44,550     55,688, 51,863
flip-flops                              13,179             15,355
starting utilization (53%'s counting)   52.93%             57.36%
placed cell area                        1,376,894 um2      1,593,602 um2
placed cells' share outside the macros  --                 59.0%
gcell edges over the reserve            4                  402
router violations                       0                  0
flow setup, slow corner                 +0.993 ns          +1.053 ns
flow hold, fast corner                  +0.094 ns          +0.093 ns
clock insertion, skew, SRAM lead        2.01, 0.25, 0.082  2.27, 0.51, 0.096
spares (placed area, reach)             4.51%, 56.3 um     3.90%, 56.3 um
======================================  =================  =================

How the layout got there:

* The first B0 layouts let the pin placer place every pin afresh, and 293 of the 354 signal pins
  moved. B0 now places them from a list generated from A0's final DEF
  (``flow/pins_a0.tcl``), and ``make abstract-check`` compares the abstract with it.
* With A0's pins the placer left some SRAM read registers far from their pins, and a load
  buffer on a read path (bank 4, ``A_DOUT[35]``) left +0.079 ns of flow setup slack and 663
  gcell edges over the reserve. Moving each register that alone loads a macro output beside its
  pin after global placement gave +1.053 ns and 402 edges.
* B0's first sign-off read 11 slew and 3 load misses on nets that detour round the crowded
  north band. The routed repair stage fixed them (81 cells added and 14 resized in the final
  run, one round), and sign-off's electrical check now passes.
* Global routing overflows the reserve on 402 gcell edges, 4 of them short of physical tracks
  before the congestion repair. Detailed routing is clean. No floorplan change was made, because
  the outline is locked and the routes close.

Reset tree
----------

::

    root_net _3863_
    loads 1108
    buffers 249
    depth_min 4
    depth_max 4
    recovery_slow timed 1107 slack_ns 5.784 arrival_ns 3.878 at u_tile_state.u_state_bank[4].pin_write$_DFF_PP0_/RESET_B
    removal_slow timed 1103 slack_ns 1.176 arrival_ns 3.509 at u_csr.perf_planes[24]$_DFFE_PP0P_/RESET_B
    recovery_fast timed 1107 slack_ns 7.108 arrival_ns 1.770 at u_tile_state.u_state_bank[4].pin_write$_DFF_PP0_/RESET_B
    removal_fast timed 1103 slack_ns 0.457 arrival_ns 1.602 at u_scheduler.base_second_valid[1]$_DFF_PP0_/RESET_B

The stage removed 253 repair buffers (up to 19 in series) before building the tree. A0's release
layout reaches the same kind of load through 26 buffers, 7.52 ns, with +2.38 ns of recovery.

Sign-off
--------

::

    SIGNOFF FAIL pxe_encoder_b0 (not signed off): 27 passed; failed: rtl; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The RTL match failed because its row was added to ``signoff/pending`` only after this run had
started. The goals stood open by their rows. A later run of the RTL match alone on the same
netlist (``--only rtl,goals``) reads it as open by its row, so the whole run now reads
``SIGNOFF OPEN``, which was not run again in full.

* Every layout, timing and deck check passes: setup +0.908 ns and hold +0.063 ns over both modes
  and corners, IR drop 0.110%, power 115.13 mW on the workload, LVS and the kit's main DRC rules
  clean.
* Function: bench, coverage (99.68% lines, 99.10% branches), gate simulation and
  mutants pass. Mutants catch 27 of 30 and 17 of 20, above the bars and below A0's 29 and 19.
  The survivors are scheduler mutants 3, 29, 97 and 105, fetch mutant 95 (the due burst going
  ahead of a ready encode burst, which only the rate figures show) and 13 as in A0.
* Open, in ``signoff/pending``: three rate goals (run b07) and the RTL match of 27 scheduler
  registers. The equivalence checker proves B0's routed netlist equal to its RTL with both
  defines (``make equiv-final-b0``). Sign-off's own RTL match pairs registers by name and compares
  each next state with the register outputs free, and it reports the held candidates' valid bits
  of banks 0, 1, 3 and 4 and the merge stage's valid bits as different. Both netlist and RTL
  next states were traced by hand for ``held_base_valid[0]`` and read as the same function, so
  the cause is not found.
* The first full run of this layout also failed the decision run (a decision of the small static
  screen landed between the clear and the read of ``PERF_DECISION``) and, from one of the gate
  simulation's random starts, the AXI error check of sub-block 2. Both were bench expectations of
  A0's pace, fixed for B0 in the bench.

Not run
-------

* B0 was not run from a clean checkout, and not with ``--release``, since items are open.
* The extra DRC rules and the density rules, as for A0 and A1.

The excerpt of the sign-off report is ``runs/r20_b0_signoff_excerpt.txt``.
