d02: D0's floorplan and layout
==============================

D0's layout (commit 11fd7fd's flow, netlist of run d01) runs C0's flow in an outline of its own.
Three small plan files in ``flow/d0`` set the macros, the pins and the settings, and the shared
stages read them only when the Makefile's D0 block names them. A0's, A1's, B0's and C0's final
DEFs built with the changed scripts equal those built from release 1.2's commit a011a3f
(``cmp``), and D0's final DEF came out the same file on 8 and on 2 threads.

Floorplan
---------

* Outline: 1,090,918 um2 of synthesized cells and 1,293,751 um2 of macros at 53% give a core of
  2,596.80 x 1,731.24 um (53.05%) and a die of 2,637.12 x 1,776.60 um, 4,685,107 um2 against the
  goal of 4,875,000.
* Banks 0 and 1 are centred on the north edge (R0, pins south), banks 2 and 3 sit on the south
  edge against the east corner (MX, pins north), so every bank's pin edge faces the middle band,
  where the scheduler and the tile state read all four. The coefficient buffers face each other
  across a 90 um channel in the centre, and the FIFO sits at the east edge 90 um above bank 3.
* Pins keep A0's edges, layers, sizes and order. West pins are spread over the taller edge
  (A0's offsets times 1.1007), the east group moves up 146.16 um with the FIFO, and south pins
  keep A0's places. ``make abstract-check-d0`` holds the abstract to that order, and failed on a
  LEF with two west pins swapped.
* Spares: 550 groups, 6.40% of the synthesized and 4.51% of the placed cell area, every site
  within 51.1 um of a group (final floorplan check). Four
  quadrant gates ``spare_clock_gate_0`` to ``_3`` clock 161, 106, 138 and 145 spare flip-flops,
  each with its own enable register that loads 0. A trace of the routed DEF showed each
  quadrant's flip-flops on their own gate alone; the floorplan check does not look at this.

By stage
--------

=========================  ==========  ==========  ====================================================
Stage                      Setup       Hold        Other
=========================  ==========  ==========  ====================================================
placement, ideal clocks    +0.152 ns   --          worst path a bank's read into its register
clock tree                 +0.246 ns   +0.100 ns   insertion 2.142 ns, skew 0.220 ns, SRAM lead 0.079
                                                   ns, 1,483 hold cells
global route               +0.145 ns   +0.100 ns   19 gcell edges over the reserve before repair, 11
                                                   after, none short of tracks (C0: 751), no antenna
detailed route             +0.081 ns   +0.099 ns   router DRC 0
routed repair              --          --          4 limit misses to none, 1 cell added
final, extracted           +0.213 ns   +0.089 ns   insertion 1.977 ns, skew 0.291 ns, SRAM lead 0.118
                                                   ns (coefficient buffer 1), placed cells 1,549,868 um2
=========================  ==========  ==========  ====================================================

The floorplan was judged at placement and global route before detailed routing, as the first try
gave no overflow and timing was met. The bank read path, which the review had put at about
0.2 ns of margin (D0-1), was the worst path at placement and global route and at +0.145 ns
there, and is no longer the worst after extraction. The project's own checks on the routed layout
passed: views and their Liberty check, the abstract check, clock figures, the floorplan and scan
check, the reset tree (1,198 loads, depth 4, recovery +6.200 ns, removal +1.062 ns at the slow
corner), equivalence of the routed netlist with the RTL, scan shift over 16 chains of 15,647
flip-flops, and the four-state check. The GDS fill took 54 minutes beside three other fills.

The power grid's stage gave two PDN-0257 warnings for one rail piece each beside the coefficient
buffers, which C0's grid does not give. The grid connects and the IR drop check passes (run r30).
