p02: where B0's power goes
==========================

B0 draws 116.43 mW on the workload run at the typical corner (run r22). This run breaks that
figure down by kind of cell, by unit, by SRAM port and by clock tree, as the plan of revision C0
needs (Rashtel-PXE tile encoder specification, section Revision C0). Nothing was built or
simulated for it. It reads the output of sign-off run r25 (B0 at commit 991d6f9, on the layout
of run r22, which release run r26 built again to the same files) in the working build's folder
``build/signoff/pxe_encoder_b0``:

* ``power/instances.tsv``, the power of each of the 183,033 placed instances,
* ``activity/activity.tcl``, the activity that sign-off annotated from its workload run
  (100% of 274,984 pins),
* ``report.json``, whose ``power_mw`` (116.429) the table's total must equal,

and B0's synthesized netlist ``build/b0/synth/pxe_encoder.v``, whose hash is the one that
``report.json`` lists among sign-off's inputs. The new script ``scripts/power_breakdown.py``
does the work:

::

    make power-breakdown SIGNOFF_OUT=build/signoff/pxe_encoder_b0 \
        POWER_NETLIST=build/b0/synth/pxe_encoder.v

It ran in 5 s and exited 0. A copy of r25's output saved outside the build gives the same
files byte for byte and the same output. The tables below are rounded from its output (excerpt
``runs/p02_b0_power_excerpt.txt``).

By kind
-------

Each row is internal and switching power. Leakage has its own row, and the rows add up to the
table's total. Clock cells are the instances named ``clkbuf_*``, ``clock_trunk*`` and
``clock_tap*`` and the 47 ``sg13g2_slgcp_1`` gates. The 12 ``sram_clock_delay*`` buffers on
the SRAM clock pins (0.025 mW) fall under combinational logic.

=====================================  =======  =========  ======
Kind                                   Cells    mW         Share
=====================================  =======  =========  ======
state banks, five 512x64               5        26.93      23.1%
flip-flops                             15,466   49.34      42.4%
spare flip-flops                       489      2.54       2.2%
clock buffers and gates                2,991    22.63      19.4%
coefficient buffers, two               2        5.90       5.1%
output FIFO                            1        1.87       1.6%
combinational logic                    164,079  7.19       6.2%
leakage                                all      0.02       0.0%
total                                  183,033  116.43     100%
=====================================  =======  =========  ======

Bank 0 draws 5.45 mW and banks 1 to 4 draw 5.37 mW each. By unit, the tile state leads with
32.09 mW (26.93 of it in its banks, 5.10 in its registers), then the clock buffers (22.30), the
wavelet (14.82), the scheduler (12.11, of which 11.99 in registers), the coefficient buffer
unit (6.41), the plane coder (4.97), the fetch unit (4.78), the colour transform (3.28), the
output FIFO (2.72), the spares (2.54) and the layout's rebuffer cells (2.36). The other 31 rows draw
8.06 mW together.

SRAM duties
-----------

The activity gives each pin's own duty only. We take a read as ``MEN`` and ``REN`` both high
and a write as ``MEN`` and ``WEN`` both high, estimate the joint duty as the product of the two
duties, as if the pins were independent, and bound it by max(0, a + b - 1) and min(a, b).
The wrappers drive ``REN`` as the inverse of ``WEN``, so the estimated read and write duties
add up to the ``MEN`` duty, as the true ones do.

=====================  =====  =====  =====  ==============================  ==================
SRAM, port             MEN    REN    WEN    read                            write
=====================  =====  =====  =====  ==============================  ==================
bank 0                 0.671  0.991  0.009  0.665 (0.662 to 0.671)          0.006 (0 to 0.009)
banks 1 to 4, each     0.662  0.991  0.009  0.657 (0.654 to 0.662)          0.006 (0 to 0.009)
coefficient buffer     0.656  0.640  0.360  0.420 (0.296 to 0.640)          0.236 (0.017 to
(each of two)                                                                0.360)
FIFO port A (write)    0.246  0      1      0                               0.246 (exact)
FIFO port B (read)     0.233  1      0      0.233 (exact)                   0
=====================  =====  =====  =====  ==============================  ==================

The banks' bounds are narrow. Every bank is read in about two cycles of three, although the
workload's 32 tiles all lie in bank 0: the scan reads all five banks at one address whatever the
display's tile count. A read of a 512x64 bank costs 68.9 pJ (``A_MEN``, ``A_REN`` high, the
kit's typical Liberty), 8.13 mW at full duty, and 0.657 of that is 5.34 mW, nearly all of each
bank's 5.37 mW. Banks 1 to 4 thus spend 21.48 mW on reads of entries that hold no tile. The
coefficient buffers' split between reads and writes is not pinned down by the activity.

Flip-flops and clock gates
--------------------------

A flip-flop is counted as gated when its ``CLK`` net in the synthesized netlist is the ``GCLK``
of one of the 47 clock gates. All 15,466 flip-flops of the netlist are in the power table under
the same names. The opening of a gate is the share of its clock's edges that pass to ``GCLK``.
Power here includes leakage.

===================  ======  ======  ======  =========  =========  ========  ========  =======
Unit                 Flops   Gated   Share   Gated mW   Free mW    uW gated  uW free   Opening
===================  ======  ======  ======  =========  =========  ========  ========  =======
wavelet              6,224   6,002   96.4%   12.26      0.96       2.04      4.30      0.236
scheduler            2,431   0       0%      --         11.99      --        4.93      --
colour transform     1,672   1,657   99.1%   2.89       0.09       1.74      5.64      0.060
tile state           1,270   320     25.2%   0.03       5.08       0.08      5.34      0.005
plane coder          1,233   1,015   82.3%   3.66       1.03       3.61      4.73      0.704
fetch                877     0       0%      --         4.73       --        5.39      --
classify             413     412     99.8%   0.62       0.01       1.50      5.08      0.310
bit packer           182     182     100%    0.83       --         4.55      --        0.910
17 other units       1,164   0       0%      --         5.20       --        4.47      --
total                15,466  9,588   62.0%   20.29      29.07      2.12      4.95      0.263
===================  ======  ======  ======  =========  =========  ========  ========  =======

The 5,878 free-running flip-flops (5,524 on ``clk_core``, 270 on ``clk_net``, 84 on
``clk_reg``) draw 29.07 mW, 4.95 uW each, and the scheduler (2,431), the tile state (950) and
the fetch unit (877) hold 4,258 of them. A flip-flop's power follows the clock edges that reach
it. A gated one draws 0.08 uW in the tile state, whose gates open at 0.5% of edges, and 4.55 uW
in the bit packer, whose gate opens at 91% of edges and so saves nothing. The 489 spare
flip-flops are on the free-running core clock and draw 5.20 uW each, 2.54 mW in all.

Clock tree
----------

The tree builder names each buffer after the net that it was built for. A buffer's tree is that
net: a ``GCLK`` net of a gate in the synthesized netlist, or a clock root. Every buffer's net
was found.

==========================  ============  ===========  ======
Tree                        Leaf buffers  Other cells  mW
==========================  ============  ===========  ======
free, ``clk_core``          863           184          13.16
free, ``clk_net``           40            24           0.78
free, ``clk_reg``           12            4            0.10
gated, wavelet              865           243          4.93
gated, plane coder          131           33           2.15
gated, bit packer           25            7            0.53
gated, classify             52            15           0.41
gated, colour transform     247           119          0.38
gated, tile state           43            37           0.01
clock gates                 --            47           0.19
total                       2,278         713          22.63
==========================  ============  ===========  ======

The free core row holds the buffers of ``clock_tap_net`` and the trunk and tap cells (0.15 mW).
The free-running trees pass every edge, so they draw 14.04 mW of the 22.63 with only 915 of the
2,278 leaf buffers. The gated trees pass only the edges that their gates let through, and draw
8.40 mW with 1,363 leaf buffers.

The script cannot see which sinks a buffer drives, so the leaf nets of the free core tree were
counted once from the routed DEF of r22's layout (``build/b0/pnr/12_final.def``, the hash that
``report.json`` lists) with a few lines of Python that were not kept. Its 863 leaf buffers
(9.07 mW) drive 5,524 flip-flops, 489 spare flip-flops, the clock pins of the 47 gates and 13
delay buffers of SRAM clock pins, and 322 of them drive at least one spare. Each leaf buffer's
power split by its sink count gives the spares 1.09 mW, so they cost about 3.6 mW with their
leaf buffers, and more with their share of the levels above.

Findings
--------

* The banks draw 26.93 mW, almost all of it scan reads at a ``MEN`` duty of 0.66 in every bank.
  Banks 1 to 4 hold no tile of the workload and still draw 21.48 mW.
* Free-running flip-flops draw 29.07 mW, at about 5 uW each.
  The scheduler alone has 11.99 mW of them, the tile state 5.08 and the fetch unit 4.73.
* The free-running clock trees draw 14.04 mW, more than the gated ones with fewer leaf buffers.
* The spare flip-flops draw 2.54 mW, and about 3.6 mW with their share of the leaf buffers.
* Combinational logic is 7.19 mW and leakage 0.02 mW. Neither is where C0 can save much.

These are the bases of the savings estimated in the specification's section Revision C0: 21.48
mW of reads in banks 1 to 4, bank 0's 5.45 mW, the scheduler's 12.11 mW, the tile state's 5.10
mW of registers and the spares' 2.54 mW.

Against the specification
-------------------------

Every figure of the table in the specification's section Revision C0, subsection Where B0's
power goes, is the same as this run's to 0.01 mW, and so are the 62% gated, the 47 gates, the
5,878 free-running flip-flops at about 5 uW, the 2,431, 950 and 877 ungated flip-flops, the
``A_MEN`` duty of 0.66, 68.9 pJ a read and 8.1 mW at full duty. The following differ:

* It gives about 1,300 leaf buffers, most of them driving free-running flip-flops. This run
  counts 2,278 leaf buffers, of which 915 are on free-running clocks and 1,363 on gated ones.
  The free-running trees do draw most of the clock power (14.04 of 22.63 mW).
* It gives 0.1 to 3.6 uW for a gated flip-flop. The bit packer's gated flip-flops draw 4.55 uW
  on average, as its gate opens at 91% of edges.
* It gives 4 to 5.5 uW for an ungated flip-flop. By unit the average runs from 3.61 uW (register
  port, on the 50 MHz ``clk_reg``) to 5.64 uW (colour transform). Single flip-flops were not
  compared.
* It says that a clock edge with ``A_MEN`` low costs nothing. The kit's Liberty gives 0 only
  with ``A_MEN``, ``A_WEN`` and ``A_REN`` all low, which the wrappers never drive. With ``A_MEN``
  low an edge costs 0.35 pJ (``A_REN`` high) or 0.55 pJ (``A_WEN`` high), about 0.014 mW a bank
  on the workload.
* The 5,878 free-running flip-flops include 354 on ``clk_net`` and ``clk_reg``. It calls them
  flip-flops on the free-running clock.

The specification was not changed in this run.

The script's checks
-------------------

The script stops with a message and exit status 1 on a missing file, a line of the table or the
activity that it cannot read, a missing SRAM pin or gate pin in the activity, an activity file
without the code that applies it, a netlist statement it cannot read or a netlist of more than
one module, a table without flip-flops, clock cells or SRAMs, a netlist flip-flop missing from
the table, kinds or units that do not add up to the table's total, and a total that differs from
``report.json``. It was seen to fail on bad inputs made from r25's files:

==========================================  ====================================================
Input                                       Message
==========================================  ====================================================
table cut off after 5,000,000 bytes         row 108,981 not read (its last field is missing)
table cut to its first 100,000 lines        with the report: ``power_mw`` 116.429 against the
                                            table's 0.000 mW; without it: no flip-flops
activity cut to its first 200,000 lines     the code that applies the activity is missing
activity without bank 3's ``A_MEN``         no activity for that pin
netlist cut off after 6,000,000 bytes       text after the last statement not read
netlist path that does not exist            No such file or directory
==========================================  ====================================================

Not measured
------------

* Glitch power. Sign-off's activity comes from a run without cell delays and leaves it out.
* The joint duties of the SRAM pins. Only their bounds are known, and the coefficient buffers'
  are wide.
* Which sinks each clock buffer drives, in the script. Trees are told apart by the net in a
  buffer's name. The spares' share was counted once outside the script, for the free core
  tree's leaf buffers only, and split by sink count, not by each sink's pin capacitance.
* Any corner but the typical one, any run but the workload, and A0.
* ``make power-breakdown`` with its defaults, which name C0's folders. No C0 sign-off output
  exists yet, and the rule stops there on the missing table.
