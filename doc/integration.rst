==========================================
Rashtel-PXE tile encoder integration notes
==========================================

``pxe_encoder`` is a hard block with eight SRAM macros, placed twice on the host chip, once per
display head. The die is a 3:2 rectangle of 2,393.28 x 1,614.06 um, set from the first
synthesis and unchanged in the final run r18. A1 keeps the same outline, pins and cells. The AXI4 port is on the west edge, the budget input and
coded stream on the east edge, and the register port, resets and scan on the south edge. The
LEF view gives the exact pin positions.

These notes list what the chip must give the block. Ports and registers are specified in
Rashtel-PXE tile encoder interface.

Clocks
======

* ``clk_core`` (118 MHz) enters at the southwest corner, beside the DRAM controller, from the
  chip's clock generator. The block's tree takes it from the corner pin to every core-clock sink
  with at most 2.7 ns of insertion delay and 0.6 ns of skew (2.01 ns and 0.25 ns in run r17,
  SRAM clock pins included).
  The chip balances its own tree to the pin. The block's Liberty view carries the port timing
  with the insertion delay included.
* ``clk_net`` (125 MHz) enters on the east edge and ``clk_reg`` (50 MHz) on the south edge.
* The three clocks are asynchronous to each other and need no phase relation.
* The port budgets are relative to each interface's own clock at the block's pin: 3.4 ns in and
  out for AXI4, 4.2 ns in for the budget, 3.6 ns in and out for the stream and 10 ns for the
  register port.
* In shift mode all three clocks run at 25 MHz.

Resets
======

* ``rst_core_n`` must also be the reset of the interconnect's AXI port that this block masters
  (Rashtel-PXE tile encoder design review, DR-8). Both ends of the link are then reset together,
  so no beats are owed after a core reset. The port's reset must be asserted with
  ``rst_core_n`` and released no later than the block's first read. The block issues no read for
  512 core cycles after its own release, because the initialization sweep runs first.
* ``rst_net_n`` should be shared with the stream sink and the pacer. The sink must drop a packet
  cut by a network reset, because the block cannot close it. The pacer's first budget must be
  sampled no earlier than the third rising edge of ``clk_net`` after ``rst_net_n`` rises, since
  earlier pulses are ignored.
* Each reset may be asserted alone, at any time. The interface specification gives the outcome
  at every port. A reset of any length is taken by the other domains, which see it two or three
  edges of their own clocks later. The output FIFO and the budget channel leave a core or
  network reset only while both ``clk_core`` and ``clk_net`` run.

AXI4 read port
==============

* The block masters a read-only AXI4 port on ``clk_core`` with 128-bit data and one ID. Every
  burst is 4 beats of 16 bytes, INCR, aligned to 64 bytes.
* Beats must return in order. ``m_axi_rlast`` must be high on every fourth beat.
* ``m_axi_rready`` rises one core edge after the block releases its core reset, at the third
  rising edge of ``clk_core`` after ``rst_core_n`` rises, and stays high, so the interconnect
  never sees back-pressure inside a burst.
* Detection runs at one beat a cycle, 1.89 GB/s, during a detect sweep (4.000 pixels a cycle
  at 6 cycles of latency in run r15). At most 16 bursts are outstanding, and each holds its
  place until three core cycles after its last beat, so the full rate needs a read latency of
  at most 58 core cycles (492 ns) from the address handshake to the first beat. At a longer
  latency of L cycles detection runs at 64 / (L + 6) beats a cycle (3.66 pixels at 64) and
  nothing breaks. The bound is derived in Rashtel-PXE tile encoder specification, section
  Detection rate, and no testbench run has gone beyond 30 cycles.
* Frame base and line stride are multiples of 64 bytes, so no burst crosses a 4 KB boundary.

Budget and stream
=================

* The pacer sends one-cycle ``budget_valid`` pulses on ``clk_net`` with the 16-bit byte budget of
  each interval. Close pulses are merged, the newest winning.
* The stream sink takes 32-bit words with ``stream_valid`` and ``stream_ready``. An offered word
  is withdrawn only by a network reset; across a core reset it stays offered until taken. The sink
  must accept an aborted close (0x5002_0000 with ``stream_last``) after any word of a packet.
* The sink drops a refinement whose CRC word does not match the base it holds. The packet format
  is given in Rashtel-PXE tile encoder specification, section Packet.

Power grid
==========

* The block's supply pins are its vertical TopMetal1 straps (VDD and VSS). The grid below them
  uses Metal1 rails and Metal5 straps.
* The chip feeds the block from horizontal TopMetal2 straps at 75.6 um pitch (the kit's stock
  pitch), with TopVia2 at every crossing of a TopMetal1 strap. These crossings are the feed
  points, and the block's sign-off IR drop is computed with the grid fed only there. The feed
  points assume VDD straps 13.6 um above the core's lower edge and VSS straps half a pitch
  higher, as the kit's stock grid places them. A chip grid at another offset moves them.
* The block keeps its static IR drop within 3% on each rail, measured from these feed points
  (0.073% on the worst rail in run r17). The chip's drop down to the TopMetal2 straps adds to it
  and is the chip's to budget.
* A coarser TopMetal2 pitch, or straps that leave out part of the block, void the block's IR
  figure.
* Power is given in section Power.

Power
=====

Sign-off reports the block's power at the typical corner (1.20 V, 25 C) with the parasitics of
its final layout and the activity of a netlist simulation. The workload is the testbench's
sustained run: a display of 32 tiles, all in state bank 0, refined to lossless while detection
sweeps. The static screen is a 1920x1200 display whose 2,280 tiles are all sent and lossless
while detection sweeps it, the state in which a zero client spends most of its time.

=========  ================  =====================  =======================================
Revision   Workload (mW)     Static screen (mW)     Run
=========  ================  =====================  =======================================
A0, A1     102.50            not measured           r36 (A0's sign-off)
B0         120.91            93.13                  r36 (workload), p03 (static, before r35)
C0         72.88             27.01                  r36 (workload), p03 (static, r28's layout)
D0         81.08             not measured           r30 (workload), p04 (static, failed)
=========  ================  =====================  =======================================

========================================  ==========  ==========  ==========
Group, workload                           B0 (mW)     C0 (mW)     D0 (mW)
========================================  ==========  ==========  ==========
state banks (five 512x64, four 1024x64)   26.93       5.76        15.13
coefficient buffers and output FIFO       7.77        7.77        7.83
flip-flops                                49.34       35.18       35.95
spare flip-flops                          2.54        0.07        0.08
clock buffers and gates                   22.63       14.68       15.06
combinational logic                       7.19        7.03        7.00
leakage                                   0.02        0.02        0.02
========================================  ==========  ==========  ==========

The chip's power budget should take the block's figure on the display that it drives. On a busy
1920x1200 display, where every bank holds display tiles, C0 saves only the reads of bank 4 above
address 231 against B0 (about 2.9 mW by estimate, not measured) besides its clock gating. Runs
p02 and p03 give the full breakdowns. D0's static screen would be 2560x1600 with all 4,000 tiles
lossless, but its run did not give a figure (run p04): building 4,000 tiles to lossless through
the ports takes about 8.4 million cycles, since a lossless base pass takes the coder about 2,100
cycles, which is over the bench's limit of 7 million and far over what sign-off's gate-level
activity run finishes in its time-out. By estimate D0 draws about 29 mW there.
On the workload D0's scan reads all four banks at the workload's eight addresses, about 1.4
entries a cycle, where C0 reads one bank at 0.66 (Rashtel-PXE tile encoder specification,
section Revision D0, Power).

Layers
======

* The block routes signals on Metal1 to Metal5 and uses TopMetal1 for its supply straps.
  TopMetal2 carries nothing of the block and belongs to the chip.
* The block's GDS carries the kit's Activ and GatPoly fill, kept off the SRAM macros. Metal fill
  over the block is the chip's.

Metal fill
==========

The block is not a filled chip. Its GDS carries only the Activ and GatPoly fill. Metal fill on
Metal1 to TopMetal2 over the block belongs to the chip, as the TopMetal2 straps do, and is
placed by the chip's filler. The kit's density rules judge a filled chip, so the block alone cannot
meet them, and TopMetal2 rule TM2.c never can. Sign-off therefore does not run the density rules
on the block. It runs the kit's main rules, which the block passes. The density rules belong to
the chip's sign-off after fill.

The block's own coverage, from the density rules of run r15, is below. On Metal2 to Metal5 all
20 windows of 800 x 800 um are also under the 25% window minimum (M2Fil.h to M5Fil.h).

==========  ==============  ===============
Layer       Block (r15)     Global minimum
==========  ==============  ===============
Metal1      29%             35% (M1.j)
Metal2      15%             35% (M2.j)
Metal3      19%             35% (M3.j)
Metal4      16%             35% (M4.j)
Metal5      15%             35% (M5.j)
TopMetal1   6%              25% (TM1.c)
TopMetal2   none            25% (TM2.c)
==========  ==============  ===============

The chip's filler must keep at least the kit's spacing from fill to drawn metal of the same
layer (SG13G2 Layout Rules, sections 5.18 Metal(n):filler, 5.23 TopMetal1:filler and 5.26
TopMetal2:filler).

==================  ===============================================  =======
Rule                Fill to drawn metal                              Minimum
==================  ===============================================  =======
M1Fil.c to M5Fil.c  Metal1 to Metal5 fill to wires of its own layer  0.42 um
TM1Fil.c            TopMetal1 fill to TopMetal1                      3.0 um
TM2Fil.c            TopMetal2 fill to TopMetal2                      3.0 um
==================  ===============================================  =======

The kit's stock metal fill keeps exactly these halos. On Metal1 to Metal5 it places squares of
1 um and larger, 1.5 um apart on Metal1 and Metal2 and 2.0 um apart on Metal3 to Metal5. On
TopMetal1 and TopMetal2 it places 5 x 10 um shapes 3.05 um apart.

The block's parasitics, and the Liberty views and sign-off timing made from them, come from a
layout without metal fill, so the fill's coupling to the block's wires is not in them. The slack
below is the margin that the block leaves for it, from sign-off of run r17 in the functional
mode at both corners. The chip should time the filled block against it.

=====================  ===========  ==========
Corner                 Setup slack  Hold slack
=====================  ===========  ==========
slow, 1.08 V, 125 C    +0.960 ns    +0.248 ns
fast, 1.32 V, -40 C    +3.154 ns    +0.052 ns
=====================  ===========  ==========

Test
====

* The chip's test controller drives ``scan_en``, ``test_mode`` and the sixteen chains. Chains 0
  to 13 are clocked by ``clk_core``, chain 14 by ``clk_net`` and chain 15 by ``clk_reg``.
* In shift mode ``test_mode`` bypasses the reset synchronizers, so the reset pins act at once.
* In functional mode ``scan_en`` and ``test_mode`` must be held low.

Hand-off views
==============

``make views`` writes A0's views, ``make views-a1`` A1's and ``make views-b0`` B0's, each from its
final database:

=====================  ===========================================================================
View                   Contents
=====================  ===========================================================================
GDS                    the filled block, Activ and GatPoly fill only
LEF                    abstract with pins, TopMetal1 supply pins and obstructions
netlist                the routed netlist with scan, clock trees and spares
Liberty                one view a corner (slow 1.08 V 125 C, fast 1.32 V -40 C), functional mode
SPEF                   one file a corner, from the final layout
SDC                    one file a mode (``func`` and ``shift``)
=====================  ===========================================================================

* Each corner's Liberty and SPEF come from a session with only that corner loaded, so the fast
  view carries the fast clock-to-output.
* The Liberty views leave out the SDC's exceptions with ``-to``, so they are tighter than the
  block's own timing at those ports.
* The kit's extraction rules are nominal only. Both SPEF files carry the nominal RC, and the slow
  and fast corners differ in the cells alone.
* The margins that the block leaves are those of the table in section Metal fill. A1's worst
  slacks are those of A0 within a picosecond, because no changed path is the worst one.

Timing summary
==============

The figures below come from the flow's own timing of each final database, one corner a
session, with the final SPEF and the functional constraints (``make timing-summary``, excerpt in
run t01). Sign-off's worst slacks of run r17, +0.960 ns for setup and +0.052 ns for hold, lie
0.03 ns below the worst of these, from its own extraction. A1's figures equal A0's within a
picosecond, because no path that the ECO changed is the worst of its group.

The block's speed limit is the read of a state bank. The worst ``clk_core`` path starts at bank
0's read (6.77 ns from ``A_CLK`` to ``A_DOUT`` at the slow corner) and ends at ``read_q[2]``
under the bank's pins, with +0.99 ns.

==========  =================================================  ==========  ===================
Path group  Worst setup path, slow corner                      Slack       Worst hold, fast
==========  =================================================  ==========  ===================
clk_core    bank 0 ``A_DOUT[2]`` to ``read_q[2]``              +0.993 ns   +0.094 ns
clk_net     FIFO ``B_DOUT[5]`` to the stream buffer            +1.707 ns   +0.178 ns
clk_reg     ``request`` to ``reg_rdata[31]``                   +16.564 ns  +0.156 ns
core reset  synchronizer to bank 1's ``pin_write`` (recovery)  +2.377 ns   +0.287 ns (removal)
==========  =================================================  ==========  ===================

Each interface's slack is against the budget that the chip is given for the logic outside the
block (section Clocks), counted from the block's pin:

==============  ========  ===============  ================  ===============
Interface       Budget    Setup, slow      Hold, fast        Worst setup end
==============  ========  ===============  ================  ===============
AXI4 in         3.4 ns    +3.310 ns        +0.086 ns         ``m_axi_rlast``
AXI4 out        3.4 ns    +2.884 ns        +0.239 ns         ``m_axi_araddr[14]``
budget in       4.2 ns    +2.496 ns        +0.117 ns         ``budget_bytes[13]``
stream in       3.6 ns    +1.840 ns        +0.172 ns         ``stream_ready``
stream out      3.6 ns    +3.336 ns        +0.171 ns         ``stream_data[6]``
register in     10 ns     +8.711 ns        +0.098 ns         ``reg_wdata[31]``
register out    10 ns     +8.580 ns        +0.165 ns         ``reg_rdata[18]``
==============  ========  ===============  ================  ===============

The chip balances its clock trees on each port's insertion delay, the late arrival at the
register and SRAM clock pins that the port reaches:

=========  =====  ==================  ==================
Clock      Sinks  Slow, ns            Fast, ns
=========  =====  ==================  ==================
clk_core   13324  1.759 to 2.010      0.772 to 0.902
clk_net    271    0.456 to 0.703      0.204 to 0.311
clk_reg    82     0.285 to 0.297      0.124 to 0.129
=========  =====  ==================  ==================

B0's figures come from its layout of run r22, by the same command (excerpt in run r22). Its
speed limit is no longer a state bank's read, since each read register is placed beside its
pin, but the plane coder's count of packed bits: from ``u_plane_coder.phase[1]`` through a
chain of exclusive-ORs to ``pk_bits[33]``, with +0.821 ns.

=============  ==================================================  ==========  ===========
Path group     Worst setup path, slow corner, B0                   Slack       Worst hold
=============  ==================================================  ==========  ===========
clk_core       coder ``phase[1]`` to ``pk_bits[33]``               +0.821 ns   +0.092 ns
clk_net        FIFO ``B_DOUT[3]`` to the stream buffer             +1.681 ns   +0.164 ns
clk_reg        ``request`` to ``reg_rdata[6]``                     +16.990 ns  +0.127 ns
resets         core reset synchronizer to a FIFO pointer           +3.927 ns   +0.264 ns
               synchronizer (recovery)                                         (removal)
AXI4 in/out    ``m_axi_rlast`` in, ``m_axi_araddr[11]`` out        +3.462 ns,  +0.159 ns,
                                                                   +2.989 ns   +0.077 ns
budget in      ``budget_bytes[5]``                                 +2.554 ns   +0.140 ns
stream in/out  ``stream_ready`` in, ``stream_data[4]`` out         +1.997 ns,  +0.187 ns,
                                                                   +3.352 ns   +0.164 ns
register       ``reg_wdata[13]`` in, ``reg_rdata[3]`` out          +8.603 ns,  +0.095 ns,
                                                                   +8.613 ns   +0.164 ns
=============  ==================================================  ==========  ===========

B0's clock insertion is 1.759 to 1.972 ns on ``clk_core`` at the slow corner (0.772 to 0.890
fast), 0.359 to 0.564 ns on ``clk_net`` (0.162 to 0.254) and 0.290 to 0.297 ns on ``clk_reg``
(0.132 to 0.135), over 15,609, 271 and 84 sinks.

Revisions
=========

A1 is a metal-only respin of A0. It adds the starved-link rule and the budget-starved status
bit, and keeps every layer through Cont. A1 reads the same ID as A0, because its netlist must
equal the A0 RTL with only the two changes. Firmware cannot tell the revisions apart by
register, but A0 always reads ``STATUS.budget_starved`` as 0.

The figures below are from the ECO of run e01 on the final A0 layout of run r17.

==========================  ====================================================================
Item                        A1 against A0
==========================  ====================================================================
cells                       none added, removed, moved or resized (181,760 components each)
starved-link rule           input B of the kept cell ``u_governor.u_text_low_term`` moved from
                            its tie-low net to a spare tie-high, 1 spare cell
budget-starved status bit   2 spare flops, 6 inverters, 9 NAND2 and 1 NOR2, 18 spare cells
nets                        16 new nets, 28 with new pins, 31 rerouted
changed layers              Metal1 to Metal5 and Via1 to Via4
unchanged layers            every layer through Cont, the base-layer fill, TopVia1, TopMetal1
pins, clock tree, outline   unchanged (sign-off's frozen check)
==========================  ====================================================================

B0 is a full-layer revision with A1's function. For the chip it is a drop-in for A1:

* Ports, pin positions, die, supply pins and clocks are A0's. Every pin of B0's abstract matches
  A0's pin list and die (``make abstract-check``), and its views come from ``make views-b0``.
* The encode rates need a read latency from the issue of a burst to its first beat in the
  transform's FIFO of at most 14 core cycles for the one-plane rate and 16 beside the detect
  sweep. The block adds 3 of these cycles to the memory's own latency. Detection keeps its floor
  of 1.25 pixels a cycle at any latency up to 64 cycles.
* While encode work is under way, detection takes at least 5 beats in 16 and encode passes the
  rest, so a memory system must still give the block one beat a cycle for the figures of
  Rashtel-PXE tile encoder specification, section Revision B0.
* The core reset reaches its 1,164 loads through a balanced tree of 4 buffers. The table after
  the firmware notes gives the flow's reset figures of run r22 in the functional mode.

For firmware:

* ``CONTROL.detect_hold`` (bit 2) holds the detect sweep while encode passes go on. Every CONTROL
  write sets it, so a write of 1 to enable the block clears it.
* ``STATUS.stream_aborted`` (bit 4) is not in B0's map. It read 0 in A0 and A1 as well.
* After a register-port reset, the first request is acknowledged up to two ``clk_reg`` cycles
  later than in A1, and a request cut by the reset can no longer be acknowledged to the next
  one at any clock ratio.
* The ID register reads as in A0 and A1. Firmware tells B0 from A1 by writing
  ``CONTROL.detect_hold`` with ``enable`` at 0 and reading it back.

=====================  ===========================================  ================================
Core reset tree (B0)   Slow corner                                  Fast corner
=====================  ===========================================  ================================
depth, loads           4 buffers to every load, 1,164 loads         the same
latest arrival         4.210 ns (A0: 7.52 ns through 26 buffers)    1.996 ns
recovery slack         +5.336 ns (A0: +2.377 ns)                    +6.822 ns
removal slack          +1.147 ns                                    +0.424 ns
=====================  ===========================================  ================================

C0 is a full-layer revision with B0's function at lower power. For the chip it is a drop-in for
B0:

* Ports, pin positions, die, supply pins, clocks and constraints are A0's. Every pin of C0's
  abstract matches A0's pin list and die (``make abstract-check-c0``), and its views come from
  ``make views-c0``.
* Its output stream and AXI4 address channel equal B0's cycle for cycle on all twelve runs of
  the testbench (run c02), so B0's rate figures and its needs on read latency stand.
* The spare flip-flops sit behind the clock gate ``spare_clock_gate``, whose enable comes from
  the scan flop ``spare_clock_hold``, which loads 0. A metal-only change that uses a spare
  flip-flop must tie the gate's ``GATE`` pin high (a spare tie-high will do), which clocks every
  spare flip-flop again, about 3.6 mW.
* Power is given in section Power. C0's timing figures of its layout are below (run c03).

For firmware nothing changes: register map, ID, status bits and performance counters read as
in B0.

C0's figures come from its layout of run r28 by the same command. Its slowest path is the plane
coder's read of a coefficient buffer, the free-running clock trees draw half of B0's, and the
clock reaches its 15,734 sinks in 1.758 to 2.102 ns at the slow corner (0.758 to 0.991 fast),
with a skew of 0.344 ns.

=============  ==================================================  ==========  ===========
Path group     Worst setup path, slow corner, C0                   Slack       Worst hold
=============  ==================================================  ==========  ===========
clk_core       buffer 1 ``A_DOUT[31]`` to the coder's plane word   +0.963 ns   +0.093 ns
clk_net        FIFO ``B_DOUT[2]`` to the stream buffer             +1.708 ns   +0.163 ns
clk_reg        ``request`` to ``reg_rdata[21]``                    +15.967 ns  +0.125 ns
resets         core reset synchronizer to the FIFO's write flag    +3.326 ns   +0.258 ns
               (recovery)                                                      (removal)
AXI4 in/out    ``m_axi_arready`` in, ``m_axi_araddr[7]`` out       +3.380 ns,  +0.126 ns,
                                                                   +2.841 ns   +0.095 ns
budget in      ``budget_bytes[13]``                                +2.512 ns   +0.093 ns
stream in/out  ``stream_ready`` in, ``stream_data[0]`` out         +2.022 ns,  +0.179 ns,
                                                                   +3.317 ns   +0.165 ns
register       ``reg_req`` in, ``reg_rdata[4]`` out                +8.681 ns,  +0.094 ns,
                                                                   +8.635 ns   +0.168 ns
=============  ==================================================  ==========  ===========

C0's core reset reaches its 1,216 loads through a balanced tree, 4 buffers deep, with recovery
slack of +6.128 ns and removal slack of +1.157 ns at the slow corner.

D0 is a derivative for 2560x1600 display heads, with C0's function and power behaviour and an
outline of its own. For the chip:

* The die is 2,637.12 x 1,776.60 um (4.685 mm2, against A0's 3.863 mm2), with a core of
  2,596.80 x 1,731.24 um at 53.05% starting utilization. It holds seven macros: four
  ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` tile-state banks, two on the north edge and two on the
  south edge pushed east, and C0's coefficient buffers and output FIFO.
* Every pin is on A0's edge, in A0's order, with A0's layer and size (``make
  abstract-check-d0``). West pins are spread over the taller edge in proportion (A0's offsets
  times 1.1007, on the Metal3 tracks), the east group is moved up by 146.16 um to stay level
  with the FIFO, and south pins keep A0's places, with ``clk_core`` at the southwest corner.
  The supply pins are the vertical TopMetal1 straps at A0's pitch. ``make views-d0`` writes the
  views.
* The spare flip-flops sit behind four clock gates, ``spare_clock_gate_0`` to ``_3``, one a
  quadrant of the core (161, 106, 138 and 145 flip-flops), each with its own enable register
  ``spare_clock_hold_N`` that loads 0. A metal-only change that uses a spare flip-flop ties that
  quadrant's ``GATE`` pin high.
* Power is given in section Power.

For firmware:

* ``WIDTH_TILES`` is 7 bits wide (1 to 80) and ``HEIGHT_LINES`` reaches 1,600. The reset values
  give 2560x1600 with a packed frame (``LINE_STRIDE`` 0x2800, ``WIDTH_TILES`` 0x50,
  ``HEIGHT_LINES`` 0x640). Rashtel-PXE tile encoder interface, section Registers, gives the rows.
* The ID reads 0x5058_10D0, so firmware tells D0 from the others by register.
* ``STATUS.init_busy`` stays set for the 1,024 cycles of the initialization sweep (8.7 us),
  after a core reset, a network reset or ``CONTROL.refresh``. The testbench saw 1,033 to 1,053
  cycles from the refresh write to the bit's fall at the register port.
* On a busy 2560x1600 display detection keeps B0's share of 1.25 pixels a cycle, so a sweep takes
  about 27.8 ms while encode passes run (section Known limits).

D0's figures come from its layout of run d02 by the same command. Its slowest path is the colour
transform's pixel register, and the clock reaches its 15,300 sinks in 1.686 to 1.977 ns at the
slow corner (0.768 to 0.919 fast), with a skew of 0.291 ns.

=============  ==================================================  ==========  ===========
Path group     Worst setup path, slow corner, D0                   Slack       Worst hold
=============  ==================================================  ==========  ===========
clk_core       ``read_ptr[2]`` to the transform's ``px_y[23]``     +0.213 ns   +0.089 ns
clk_net        FIFO ``B_DOUT[14]`` to the stream buffer            +1.693 ns   +0.160 ns
clk_reg        ``request`` to ``reg_rdata[16]``                    +17.133 ns  +0.109 ns
resets         core reset synchronizer to the FIFO's read          +2.531 ns   +0.295 ns
               pointer synchronizer (recovery)                                 (removal)
AXI4 in/out    ``m_axi_arready`` in, ``m_axi_araddr[7]`` out       +3.387 ns,  +0.141 ns,
                                                                   +3.363 ns   +0.147 ns
budget in      ``budget_bytes[9]``                                 +2.263 ns   +0.099 ns
stream in/out  ``stream_ready`` in, ``stream_data[21]`` out        +1.805 ns,  +0.161 ns,
                                                                   +3.346 ns   +0.158 ns
register       ``reg_wdata[13]`` in, ``reg_ack`` out               +8.743 ns,  +0.098 ns,
                                                                   +8.703 ns   +0.176 ns
=============  ==================================================  ==========  ===========

D0's core reset reaches its 1,198 loads through a balanced tree, 4 buffers deep, with recovery
slack of +6.200 ns and removal slack of +1.062 ns at the slow corner.


Known limits
============

* In A0 and A1, refinement passes take 105 core cycles a sub-block for one plane and 130 for two
  when no detect sweep runs, and 272 while one does, because encode bursts queue behind detect
  bursts (Rashtel-PXE tile encoder design review, SP-11 and SP-15). A full-screen change sends
  about one base every 1,090 cycles (SP-14).
* In B0, refinements take 69.3 cycles a sub-block for one plane and 93.5 for two in the
  testbench's windows over noise tiles, and 92.9 beside the detect sweep, against targets of
  72, 96 and 96 (runs b08 and r22). Two-plane refinements run at the coder's 96 cycles a
  sub-block in steady state, with no cycle to spare in a coefficient buffer's round trip. A
  change confined to one bank of a display over 512 tiles refines at two tiles a slot a sweep.
* ``STATUS.stream_aborted`` is not implemented in A0 and A1 and reads 0, and B0 leaves it out. An
  aborted close is seen only on the stream.
* A tile whose encode passes keep meeting AXI errors keeps its stamp and can take its slot at
  every sweep while the errors last.
* In C0, once tile ages reach 2^15 budget intervals, the scan's clamp writes take other cycles
  than in B0, because phantom sweeps clamp only what their guard reads return. The ranking reads
  every such age as 2^15, so no pick changes (run c02).
* In D0, on a busy 2560x1600 display, detection keeps B0's share of 1.25 pixels a cycle while
  encode passes run, so a detect sweep takes about 27.8 ms and a changed tile is seen up to about
  two frames late. With no encode work it sweeps in 8.7 ms.
* In D0 a bank gives a slot at most two picks a sweep, and the slot's next refills come from the
  other banks. Where the oldest tiles gather in one bank, its third and later ones wait for the
  next sweep, up to about 1,020 cycles on a 2560x1600 display, while younger tiles of the other
  banks are refined first.
* In C0 and D0, on a static screen whose ages have all passed 2^15, a phantom sweep's guard read
  of the tile that change detection holds brings a clamp write about once a sweep. In D0 such a
  write can take a change decision to 7 cycles, the limit (run d01).
* In four-state simulation at the chip, read data that is unknown in an accepted beat, such as
  an error beat from an interconnect model, fires the packer's assertion ``bits_clean``. Silicon
  codes any value (run b04).

What the chip must give
=======================

==============================  ===========================================================
Item                            Requirement
==============================  ===========================================================
core clock                      118 MHz at the southwest corner pin
network and register clocks     125 MHz on the east edge, 50 MHz on the south edge
AXI port reset                  the interconnect's port reset on ``rst_core_n``
memory latency                  at most 58 core cycles for full detection rate
read order                      in order, one ID, ``m_axi_rlast`` on every fourth beat
stream sink                     drops withdrawn words and packets cut by a network reset
pacer                           first budget no earlier than the third ``clk_net`` edge
                                after ``rst_net_n`` rises
supply                          TopMetal2 straps at 75.6 um pitch with TopVia2 at every
                                crossing of the block's TopMetal1 straps
IR drop above the block         the chip's own, in addition to the block's 3%
layers                          TopMetal2 over the block, metal fill keeping the spacing
                                of section Metal fill
scan                            ``scan_en`` and ``test_mode`` low in functional mode
==============================  ===========================================================
