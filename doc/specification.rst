=========================================
Rashtel-PXE tile encoder specification
=========================================

The tile encoder reads one display head's frame buffer over AXI4 as 32x32 tiles and finds
the tiles that changed since they were last sent. Each changed tile goes out as a bit-plane
coded packet at a base plane. Spare link budget then refines sent tiles plane by plane until
they are lossless. The host chip carries two of these encoders, one per display head.

The block is one flat level, ``pxe_encoder``, in IHP SG13G2 at 118 MHz. It holds eight SRAM
macros. The requirements estimate about 31,000 standard cells, the corrected planned size is
47,000 (section Units), and the frozen RTL synthesizes to 47,352 cells (run r15). We keep it
flat because a design of this size places, routes and times in minutes (synthesis to the final
views took 5 minutes in run r14), so flat timing is the sign-off timing and no budget is split
between levels. A0 is the first tape-out and A1 is a metal-only respin of A0. B0 is a full-layer
revision with A1's function and a faster encoder (section Revision B0), and C0 is a full-layer
revision with B0's function at lower power (section Revision C0).

The ports and registers are specified in Rashtel-PXE tile encoder interface. The findings of
the design review and their fixes are listed in Rashtel-PXE tile encoder design review.


Block diagram
=============

::

    AXI R -> fetch -+-> crc32 ------------+
                    +-> classify ---------+-> change_detect -> tile_state <-> scheduler <-> governor
                    |                                                                          ^
                    |                                                   budget -> budget_sync -+
                    |
                    +-> colour_transform -> wavelet -> coef_buffer -> plane_coder
                                                                           |
                           stream <- stream_out <- out_fifo <- bit_packer <-+

    reg_port -> csr

The scheduler hands each pick to the fetch unit as a pass descriptor, and the packer commits
each finished pass back to the tile state. Everything left of ``out_fifo`` runs on
``clk_core``. The FIFO's read side, the stream port and the net side of ``budget_sync`` run on
``clk_net``. The register port's front end runs on ``clk_reg``.


Clocks, resets and modes
========================

============  ========  ===================  ==========  =========  ======================================
Clock         Port      Entry                Frequency   Period     Contents
============  ========  ===================  ==========  =========  ======================================
core          clk_core  southwest corner     118 MHz     8.474 ns   all logic but the two rows below
network       clk_net   east edge            125 MHz     8.000 ns   FIFO read side, stream, budget capture
register      clk_reg   south edge           50 MHz      20.000 ns  register port front end
============  ========  ===================  ==========  =========  ======================================

* The three clocks are mutually asynchronous.
* Setup uncertainty is 3% of each period (0.255, 0.240 and 0.600 ns). Hold uncertainty is
  0.05 ns.
* Each domain has its own active-low reset (``rst_core_n``, ``rst_net_n``, ``rst_reg_n``). It is
  asserted asynchronously and released through a two-flop reset synchronizer in its own domain.
  In test mode the synchronizer is bypassed and the pin drives the reset.
* ``rst_core_n`` is also the reset of the interconnect's AXI port that this block masters,
  because AXI4 resets both ends of a link together.
* The functional mode ``func`` has ``scan_en`` = 0 and ``test_mode`` = 0. The shift mode has
  both at 1 and all three clock pins at 25 MHz (40 ns).
* Both modes are timed at the slow corner (1.08 V, 125 C) and at the fast corner, with 5% OCV.
* The core clock tree must reach every core-clock sink, SRAM clock pins included, with at most
  2.7 ns of insertion delay and 0.6 ns of skew.


Floorplan
=========

Outline
-------

The outline is a 3:2 rectangle, wider than tall, at 53% starting utilization. Utilization
is counted as synthesized standard-cell area plus macro area over the core area, which is
how the floorplan tool and the sign-off figure count it. The outline is set from the first
synthesis and frozen at RTL freeze.

================================  =====  ==================  ===========
Macro                             Count  Size (um)           Area (um2)
================================  =====  ==================  ===========
RM_IHPSG13_1P_512x64_c2_bm_bist   5      784.48 x 191.34     750,512
RM_IHPSG13_1P_256x48_c2_bm_bist   2      596.48 x 118.78     141,700
RM_IHPSG13_2P_256x32_c2_bm_bist   1      702.83 x 136.97     96,267
Total                             8                          988,478
================================  =====  ==================  ===========

The planning estimate of 650,000 um2 of cells gave a core of about 2,150 x 1,435 um. The first
synthesis (run s01) gives 965,263 um2 of standard cells, so the core area is
(965,263 + 988,478) / 0.53 = 3.686 mm2. A 3:2 rectangle of that area is 2,353.0 x 1,568.7 um,
and the die adds a ring of about 20 um for the power ring and pins (2,393.3 x 1,614.1 um). Run
p01 placed this outline at 52.93% utilization, and it is unchanged in run r15.
The cells fill 36% of the 2.70 mm2 that lies outside the macros. The remaining room carries
the macro channels, the packer's lower local density and the spare cells.

Macros and bands
----------------

* Every macro has its pins on one long edge, on Metal2. Macros sit along the north and south
  edges with their pin edges facing the logic in the middle band. Neighbouring macros are at
  least 40 um apart.
* Two state banks are placed on the north edge (R0, pins south) and two on the south edge
  (MX, pins north). Two banks side by side take 2 x 784.48 + 40 = 1,609 um of the 2,353 um
  core width. On the south edge they are pushed east, so the southwest corner stays clear for
  the clock entry, the register port, the resets and scan.
* The fifth bank is placed in the middle band beside the scheduler.
* The two coefficient buffers face each other across a shared channel of at least 80 um in
  the centre. The transform enters the channel from the west and the coder leaves it to the
  east. The 80 um follows the design review, which reports that a 40 um channel failed global
  routing on this kit. No run of this block has tried a narrower channel, and run p01 placed it
  at 90 um.
* The output FIFO is placed at the east edge beside the stream pins.
* The middle band runs west to east with the data: fetch, CRC and classifier at the AXI pins,
  then transform, the coefficient channel, coder, packer and governor, and the FIFO's read side
  at the east edge. Change detection and the state pipeline sit between the CRC and the banks.
* Placement density is set so that logic clusters by unit instead of spreading over the core.

Pins
----

=======  ======  ========================================================================
Edge     Pins    Contents
=======  ======  ========================================================================
west     187     AXI4 read master
east     53      ``clk_net``, budget input (17), coded stream (35)
south    114     ``clk_core`` at the west end, ``clk_reg``, register port (75), three
                 resets, scan (34)
=======  ======  ========================================================================

The 187 AXI pins on the 1,568.7 um west edge of the core leave an average pitch of 8.4 um.

Spare cells
-----------

A spare group of one ``sg13g2_sdfrbp_1``, one mux2, one nand2, one nor2, one inverter, one
antenna diode and a tie-high and a tie-low cell is 127 um2. The 60 um reach sets their
number. On a square grid of pitch p the farthest site lies p / sqrt(2) from a group, so
p must not exceed 84 um. Over the 2.10 mm2 outside the macros of the planning outline, the
plan estimated about 300 groups and 38,000 um2, 5.8% of the planned cell area, above the 3%
floor. Run p01 placed 490 groups on an 80 um grid (6.45% of cell area, every site within
55.3 um of a group). After repair the routed block of run r15 has spares of 4.52% of placed
cell area with every site within 56.3 um. Spare flops are on the core clock tree and on the
scan chains. In C0 they are behind a clock gate of their own (section Revision C0).


Clock tree and power grid
=========================

* The core clock enters at the southwest corner, but most of its loads (banks, coder, packer)
  are far from it. A buffered trunk with a double-width rule runs on Metal4 and Metal5 from the
  corner to the centroid of the core-clock sinks, and the tree builder works below its taps.
* Counting buffer stages gave an estimate of about 2.6 ns of insertion against the 2.7 ns
  limit, and the trunk or the floorplan is changed if a clock tree exceeds 2.5 ns. The routed
  block of run r15 has 1.98 ns of insertion and 0.23 ns of skew over every core-clock sink,
  SRAM clock pins included.
* Of the 0.6 ns skew limit, 0.45 ns is given to the tree. SRAM clock pins may run at most
  0.15 ns ahead of their registers. The largest lead in run r15 is 0.076 ns.
* The grid uses Metal1 rails, Metal5 straps and TopMetal1 straps. The block's supply pins are
  the vertical TopMetal1 straps, which the chip feeds from its horizontal TopMetal2 straps.
* The SRAMs have vertical Metal4 supply pins. Most of their VDD stripes stop 38.8 um short of
  the pin edge, so the Metal5 straps over each macro are placed for that macro.
* Static IR drop must stay within 3% on each rail at the workload's power, measured from the
  block's pins. The block is the only level of this project, so the 3% is its own. Sign-off
  feeds the grid only at the crossings of the chip's TopMetal2 straps (75.6 um pitch). Run r15
  measured 0.081% on VDD and 0.062% on VSS.
* Signals route on Metal1 to Metal5. TopMetal2 carries nothing of the block.
* The GDS carries the kit's Activ and GatPoly fill. Metal fill is left to the chip.


Units
=====

======================================  =================================================================  ========  ===========
Unit                                    Job                                                                Estimate  s01
======================================  =================================================================  ========  ===========
pxe_fetch                               tile addresses, AXI4 read bursts, registered beat copies              2,200        2,848
pxe_crc32                               CRC-32 at 128 bits a cycle, one state per pass kind                   2,000          927
pxe_classify                            colour count and edge count, text or picture                          3,500        6,102
pxe_change_detect                       early state lookup, signature compare, state write                      800          470
pxe_tile_state                          five bank wrappers, arbitration, forwarding, initialization sweep     2,700        2,159
pxe_scheduler                           scan of the banks, candidates for three slots                         3,500        5,799
pxe_governor                            byte credit, watermarks, slot pick                                    1,200          270
pxe_colour_transform                    YCoCg-R at four pixels a cycle                                          600        3,854
pxe_wavelet                             two-level reversible 5/3 lifting, bit-plane writes                    7,500       15,089
pxe_coef_buffer                         ping-pong control of the two 256x48 buffers                             600          493
pxe_plane_coder                         significance, sign and refinement bits with run-length coding         5,000        3,362
pxe_bit_packer                          32-bit packing, header, CRC word and status word                      2,000        1,418
pxe_out_fifo, pxe_stream_out            dual-clock FIFO around the 2P macro, stream port                        700        1,354
pxe_budget_sync, pxe_reg_port, pxe_csr  crossings and control registers                                       1,500        1,548
wrappers                                clock gates, synchronizers, reset synchronizers, SRAM wrappers          200           15
======================================  =================================================================  ========  ===========

The estimate column is the plan's and the last column is the first synthesis, run s01. The
plan's estimate was about 34,000 logic cells before scan, clock tree, repair and spare cells.
The first synthesis gives 47,388 cells, of which 44,283 are logic cells once buffers and ties
are set aside, and 13,170 are flip-flops. The top level adds
1,680 buffers. The wavelet is twice its estimate because its line buffers, level-1 output
collection and low-band store hold about 5,300 flip-flops. The classifier compares four pixels
a cycle with 15 stored colours (60 comparators of 24 bits). The corrected planned size of the
block is therefore 47,000 cells, against the customer's 31,000. The frozen RTL synthesizes to
47,352 cells, of which 44,491 are logic cells (run r15).

``COEFFS_PER_CYCLE`` sets the coder's lanes and the packer's input width. A buffer word holds
48 coefficients, so its legal values are the divisors of 48 between 8 and 32, namely 8, 12,
16 and 24. The code does not depend on it. It stays at 16: the count at 16 is already above
31,000, and no smaller value meets the 48-cycle plane. The RTL implements 16 only, and
elaboration stops with an error for any other value.


Passes over the AXI port
========================

A pixel is a 32-bit word with blue in bits [7:0], green in [15:8] and red in [23:16]. Bits
[31:24] are ignored. One 128-bit beat carries four pixels, with pixel 0 (the leftmost) in bits
[31:0].

Every pass reads a tile sub-block by sub-block. Sub-block k covers the 16x16 pixels at x
offset 16 (k & 1) and y offset 16 (k >> 1), in the order 0, 1, 2, 3. Each sub-block row is one
4-beat INCR burst, so a full tile is 64 bursts and 256 beats. The burst for sub-block k, row r
of the tile at (tile_row, tile_col) starts at::

    frame_base + (32 tile_row + 16 (k >> 1) + r) * stride + (32 tile_col + 16 (k & 1)) * 4

Tiles are numbered in raster order, so the tile at (tile_row, tile_col) has the index
tile_row x WIDTH_TILES + tile_col. The header's tile field, the bank mapping and the ranking
use this index.

* A detect pass sweeps the tiles in raster order, one beat a cycle, and repeats while
  ``CONTROL.enable`` is set and no initialization sweep runs. Its beats go to the CRC and the
  classifier, which never stall.
* An encode pass re-reads one dispatched tile for the transform. Its beats also go through the
  CRC, so a detect pass and an encode pass over the same pixels give the same signature. The
  pass takes the frame base, the width and the line stride when it starts and steps its rows by
  that stride, so a geometry written while it runs, after ``CONTROL.enable`` is cleared, does not
  move it.
* Every beat carries a tag of its pass kind. The CRC keeps one running state per kind and the
  classifier ignores encode beats, so the two kinds of burst can interleave beat by beat. The
  fetch unit keeps a FIFO of issued bursts in issue order (kind and position), with at most
  16 bursts outstanding. AXI returns the beats in order on one ID.
* The fetch unit issues an encode burst only when the transform's 16-beat input FIFO has room
  for all its beats. ``m_axi_rready`` is therefore high from the first core edge after the
  release of the core reset and never falls inside a burst (Circuit Design, Design Example
  [Cache], Implementation Notes, section Data In FIFO). An encode burst is issued ahead of a
  detect burst when both are ready. While a detect sweep runs, though, detect bursts take every
  free burst slot whenever the transform's FIFO has no room, so each encode burst waits behind
  15 outstanding bursts and an encode pass gets about one beat in four (run b06, section Coding
  rate).
* The display of 1920x1200 pixels is 60 x 38 = 2,280 tiles. Width is set in tiles (1 to 60)
  and height in lines (a multiple of 16, from 16 to 1,200). When the height is an odd
  multiple of 16 the bottom tile row is a half tile with sub-blocks 0 and 1 only (32 bursts,
  128 beats). Frame base and line stride are multiples of 64 bytes, so no burst crosses a
  4 KB boundary.
* An error response (any nonzero ``m_axi_rresp``) does not stop a pass. A detect pass with
  an error makes no decision. An encode pass with an error runs to its end, its packet
  carries the error flag, and the tile keeps its state and is visited again.

Signature
---------

The signature of a tile is the CRC-32 of IEEE 802.3 (reflected, polynomial 0xEDB88320,
initial value and final XOR 0xFFFFFFFF) over its pixels in pass order. Each pixel gives three
bytes, blue first, then green and red. This equals ``zlib.crc32`` over the 3-byte-per-pixel
stream. The CRC unit takes 12 bytes a cycle.

Classifier
----------

Over a tile's detect beats the classifier counts distinct 24-bit colours (saturating at 16)
and edges. An edge is a pair of horizontally adjacent pixels in one sub-block row whose colours
differ, so a tile has at most 960. A tile is text when its colour count is at most
``CLASS.max_colours`` and its edge count is at least ``CLASS.min_edges``, and picture otherwise.


Tile state
==========

Each tile has one 64-bit entry. Unused bits read zero.

========  ==========  ===========================================================
Bits      Field       Meaning
========  ==========  ===========================================================
[31:0]    signature   CRC-32 of the pixels last sent or detected
[32]      class       1 = text, 0 = picture
[36:33]   next_plane  next magnitude plane to send, 15 = lossless
[52:37]   stamp       budget interval count when the tile was last sent
[53]      sent        a base has been sent
[54]      pending     the tile needs a base pass
[55]      in_flight   an encode pass of the tile is running
[63:56]   (zero)
========  ==========  ===========================================================

The bank of tile t is t[11:9] and its address is t[8:0]. Five banks of 512 give 2,560
entries, of which at most 2,280 are used. The banks themselves hold the work to do. A changed
tile is only marked pending, so a full-screen change never stalls detection.

Initialization sweep
--------------------

After ``rst_core_n`` is released the sweep writes all 2,560 entries in 512 cycles, banks in
parallel, as pending, not sent, not in flight, with every other field zero. Every tile
therefore goes out at base. Detection and the scan wait for the sweep
(``STATUS.init_busy``). A net reset and ``CONTROL.refresh`` start the same sweep, because
the receiver has lost its tiles or must get them all again.

A detect pass under way when the sweep starts issues its remaining bursts but makes no
decision, because change detection drops its lookup and signature while ``init_busy`` is high.
A decision granted in the cycle of the request is overwritten by the sweep. The tile's class is
therefore set again by its next detect pass. No new detect pass starts until ``init_busy`` falls.

Clients
-------

Four clients share the banks: the initialization sweep, change detection, the encode pass's
dispatch and commit, and the scheduler's scan. The state pipeline grants one access a cycle,
and a scan access reads all five banks at one address. The sweep goes first. Writes whose check
is already done (the dispatch's claim of ``in_flight`` and the scan's clamp) come next, because
their check has seen every earlier write. Commits, change detection, lookups, dispatch reads and
scan reads follow in that order. Bit-masked writes change only the fields that a client owns.

=================  =========================  ====================================================
Client             Access                     Fields written
=================  =========================  ====================================================
sweep              write                      whole entry
change detection   read at first beat, write  pending = 1 and class, when the signature differs
dispatch           read, then write           in_flight = 1, as one compare-and-set
commit             write                      see below
scan               read, sometimes write      stamp (clamp of old stamps)
=================  =========================  ====================================================

State pipeline and forwarding
-----------------------------

Each bank has its own address, data, mask and read registers at its pins. The pipeline allows
one registered transport cycle each way, so a bank can sit on either long edge. An access is
granted at edge G, its address and data reach the bank's pin registers at G+1, the SRAM
access is at G+2, the read register at the pin loads at G+3 and the client has the entry at
G+4.

The lookup, decision and update must appear single-cycle to every client, as the tag lookup
of a cache does (Circuit Design, Design Example [Cache], Implementation Notes, section
Overview). A write granted before a read reaches the SRAM first, because each bank's pipeline
is in order. Writes granted after a read are forwarded into it:

* When a write is granted, it is compared by tile with every read granted before it and not
  yet consumed (stages G+1 to G+4) and with every held entry. A match takes the write's masked
  fields.
* Change detection issues its lookup at the tile's first beat and holds the entry in a
  register that takes every later write to the same tile until the decision.
* The dispatch's check and its write of ``in_flight`` act as one step against every other
  write to the tile.

Change decision
---------------

At the end of a detect pass with no AXI error, a signature that differs from the stored one
writes pending = 1 and the new class. An equal signature writes the class alone, so that a tile
whose base pass went out before its first detect pass still gets its class. The decision takes at
most 7 core cycles from the cycle in which the tile's last beat is on the pins to the SRAM
write edge, uncontended.

=====  ==================================================================
Edge   Register loaded
=====  ==================================================================
1      AXI R pin register (``pin_beat_last``)
2      CRC state, signature final (``det_crc_valid``)
3      compare result against the held entry, class result (``class_valid``)
4      arbiter grant
5      bank pin registers (address, data, mask)
6      SRAM write
7      spare
=====  ==================================================================

The scan's clamp writes are granted ahead of a decision (section Clients). A clamp takes its
grant seven cycles after the grant of the scan read that found the old stamp, and no scan read
is granted in a clamp's cycle, so at most seven clamps come in a row. Clamp writes alone can
therefore take a decision to 13 cycles.

Dispatch and commit
-------------------

A dispatch reads the entry with forwarding and sets ``in_flight`` only if the tile is not in
flight, lies inside the display, and is either pending (base pass) or sent, not pending, not
lossless and still at the plane that the scheduler saw (refinement). Otherwise the pick is
dropped. A candidate can be a whole scan sweep old, and this check keeps it from being
encoded twice.

At the end of an encode pass the packer commits the result with one masked write.

==========================  ======================================================================
Pass outcome                Fields written
==========================  ======================================================================
aborted                     in_flight = 0, pending = 1
AXI error                   in_flight = 0
base                        signature = pass CRC, in_flight = 0, pending = 0, sent = 1,
                            next_plane = base_plane - 1 (15 when base_plane is 0), stamp = interval
refinement, CRC unchanged   signature = pass CRC, in_flight = 0,
                            next_plane = last_plane - 1 (15 when last_plane is 0), stamp = interval
refinement, CRC changed     signature = pass CRC, in_flight = 0, pending = 1
==========================  ======================================================================

A refinement's CRC is unchanged when it equals the signature captured at dispatch.

A pass claimed before a sweep starts (a net reset or ``CONTROL.refresh``) is stale, and its
commit writes nothing. The entry keeps what the sweep wrote (pending, not sent, not in flight),
so the tile goes out again at base. Otherwise a base pass whose first words a restarted receiver
missed would leave its tile marked as sent, and a static tile would stay wrong at the receiver
until its pixels changed. Passes commit in the order of their claims, so the tile state counts
the passes claimed and not yet committed, takes that count as the number of stale passes when a
sweep starts, and drops that many commits. A commit that waits for its write when the sweep
starts is dropped as well. A sweep that starts during a sweep marks the same way, so no number
of refreshes lets a stale commit through.

The base commit clears pending because the receiver holds exactly the pixels that the
packet's CRC word names. A refinement of pixels that changed since dispatch is dropped by the
receiver, and the tile goes back to base.

The pass descriptor FIFO (depth 2) between the fetch unit and the transform decouples the
state pipeline from the stages behind it.


Scheduler and governor
======================

Scan and slots
--------------

The scheduler reads all five banks at one address a cycle whenever the banks are free, so a
sweep of addresses 0 to 511 takes about 512 cycles. Each bank keeps its own best candidate for
three slots, and the candidates are merged into the slot registers at the end of a sweep.

=======  ===============================================================
Slot     Entry
=======  ===============================================================
base     pending, not in flight
text     sent, not pending, not in flight, class text, not lossless
picture  the same with class picture
=======  ===============================================================

* Entries of tiles outside the display are ignored.
* Age is the interval count minus the stamp, modulo 2^16. The oldest tile wins a slot, a tie
  among refinements goes to the lower ``next_plane``, and then to the lower tile index.
* When the scan reads an age of 2^15 or more it writes stamp = interval - 2^15, so ages never
  wrap.
* A slot register holds valid, tile, ``next_plane`` and age. A pick consumes it until the
  next merge.

Governor
--------

The governor holds a 16-bit byte credit and a 16-bit interval count, both zero after reset.
Each budget event from the pacer loads the credit with the budget and advances the interval
count. Each 32-bit word that the packer writes into the output FIFO takes 4 bytes from the
credit, which saturates at zero. A word written in the cycle of a budget event is charged to
the new budget.

A pick is made only when the fetch unit can start the next encode pass at once and
``CONTROL.enable`` is set. Eligibility therefore holds at the start of every pass, and no
refinement waits in a queue while the credit falls.

========================  ======================  ======================
Credit                    Eligible slots, A0      Eligible slots, A1
========================  ======================  ======================
at or above high mark     base, text, picture     base, text, picture
from low to high mark     base, text              base, text
below low mark            base                    base, text
========================  ======================  ======================

The priority is base, then text, then picture. A refinement pass codes the planes from
``next_plane`` down through ``CODING.refine_planes`` planes (stopping at plane 0). A base pass
codes planes 10 down to ``CODING.base_plane``.

The loop is one cycle. It runs from the credit register, through the charge of the emitted
word, the compare with both watermarks, the eligibility of each slot and the pick, back into
the credit and slot registers. It compares only registered values. The low-watermark term of
the text slot's eligibility is one instantiated kit cell, kept through synthesis, so the A1
change rewires one input.


Transform
=========

* YCoCg-R per pixel: Co = R - B, t = B + (Co >>> 1), Cg = G - t, Y = t + (Cg >>> 1), with
  arithmetic shifts. Y is 8 bits unsigned, Co and Cg are 9 bits signed. The components are
  numbered Y = 0, Co = 1, Cg = 2.
* Each component of each 16x16 sub-block runs two levels of the reversible 5/3 lifting alone.
  Level 1 transforms every row, then every column. Level 2 does the same on the top-left 8x8.
  The result uses the Mallat layout.
* One lifting step on N samples (N = 16 or 8) is

  ::

      d[k] = x[2k+1] - ((x[2k] + x[2k+2]) >>> 1)       with x[N] = x[N-2]
      s[k] = x[2k] + ((d[k-1] + d[k] + 2) >>> 2)       with d[-1] = d[0]

  and gives s[0..N/2-1] followed by d[0..N/2-1]. The symmetric extension stays inside the
  sub-block, so each sub-block inverts on its own.

Magnitude bound
---------------

The linear part of the lifting has, in one dimension, L1 gains of 1.5 for the level-1 low band
and 2 for the level-1 high band. The level-2 bands have gains of at most 1.625 (low) and 2.5
(high), and the symmetric extension at the sub-block edges gives no larger gain. The largest two-dimensional
gain is therefore 2.5 x 2.5 = 6.25, at the level-2 bands, and a component of magnitude 255
(Co and Cg span -255 to 255) gives 6.25 x 255 = 1,594. An input of magnitude 255 whose signs
follow the filter reaches this value up to rounding.

Each rounding moves a value by at most 1/2 from the linear result. With inputs off by E, a
lifting step is off by at most 2E + 3/4, so the four passes leave at most 0.75, 2.25, 5.25 and
11.25. A coefficient is therefore at most 1,593.75 + 11.25 = 1,605 in magnitude, below
2^11 = 2,048. One sign plane and 11 magnitude planes (10 down to 0) hold every coefficient,
with 442 to spare.

Coefficient buffer
------------------

A buffer word holds one bit-plane of one coefficient row: 16 columns by 3 components, with
column c of component m in bit 16 m + c. The word address is 16 row + slot.

========  ===========================================================================
Slot      Contents
========  ===========================================================================
0 to 10   magnitude plane p (bit p of abs(c))
11        sign (1 = negative)
12        significant above the pass's first plane (abs(c) >> (first_plane + 1) != 0)
13 to 15  unused
========  ===========================================================================

Sub-block k uses buffer k & 1. The wavelet writes only the sign slot, the coded planes and
slot 12, as whole or half rows under the bit mask, as soon as that half is final. Only the 8x8
low band is held in registers for the second level.


Code
====

The payload of a packet is a sequence of groups, each the 16 coefficients of one row of one
component. The loops run, from the outermost:

#. each sub-block present (0 to 3, or 0 and 1 for a half tile),
#. each plane p from the first plane down to the last,
#. each row from 0 to 15,
#. each component in the order Y, Co, Cg.

Each coefficient starts the pass with its significance S from slot 12. At plane p a group whose
coefficients all have S = 0 and bit p = 0 gives a single 0. Any other group gives a 1 and then,
for each column from 0 to 15, bit p. A coefficient with S = 0 whose bit p is 1 is followed by its
sign (1 = negative) and becomes significant for the rest of the pass. A group is at most
1 + 16 + 16 = 33 bits.

Bits are packed MSB first, so the first payload bit is bit 31 of the first payload word. The
payload is padded with zeros to a word boundary once, at its end. A group's flag is emitted just
before the bits of its first coefficient, so the stream does not depend on ``COEFFS_PER_CYCLE``.

Coding rate
-----------

A sub-block plane holds 16 x 16 x 3 = 768 coefficients, 48 groups. At 16 coefficients a cycle
the coder takes 48 cycles a plane, one group a cycle. The largest of a sub-block's 64 fetch
beats, its buffer writes and 48 cycles per coded plane is a lower bound on its time in a pass.

Each written slot costs 24 buffer writes a sub-block, one for each of rows 8 to 15 and two for
each of rows 0 to 7, whose halves become final at different levels. A pass writes the sign
slot, slot 12 and its coded planes.

The last two columns are the mean interval before each finished sub-block after the first of a
pass, as measured on the workload run in run b06. In the first the detect sweep runs, as it does in
use. In the second the sweep's bursts were held off in the simulation, so the wavelet sets the
time.

====================  =======  ==============  ==========  =====  ===========  ===========
Pass                  Fetch    Buffer writes   Coding      Bound  Sweep on     Sweep off
====================  =======  ==============  ==========  =====  ===========  ===========
base, planes 10 to 6  64       7 x 24 = 168    5 x 48      240    272          238
refinement, 1 plane   64       3 x 24 = 72     48          72     272          105
refinement, 2 planes  64       4 x 24 = 96     2 x 48      96     272          130
====================  =======  ==============  ==========  =====  ===========  ===========

No pass reaches its bound, for two reasons. While the detect sweep runs, every encode sub-block
takes 272 cycles, because encode bursts queue behind detect bursts (section Passes over the AXI
port). Tile passes then start every 1,088 to 1,108 cycles whatever their planes. With the sweep
held off, the wavelet's level-1 collection limits refinements. It holds a single row pair, and
the wavelet takes no beat while that pair waits for the writer, so the fetch beats and the
buffer writes take turns instead of overlapping. Both limits are open in A0 (Rashtel-PXE tile
encoder design review, SP-11 and SP-15).

The coder still takes 48 cycles within each plane, which is what ``PERF_PLANE_CYCLES`` measures
(48.00 in run r15).

The coder hands the packer at most 64 bits a cycle. At 16 lanes a cycle carries at most one
group (33 bits). At 24 lanes it carries one and a half groups, at most 1 + 32 + 1 + 16 = 50 bits.
The packer emits one word a cycle. A plane in which every coefficient becomes significant
carries 48 x 33 = 1,584 bits, 49.5 words, so a run of such planes is limited by the packer to
about 50 cycles each. Such a plane needs every coefficient of a sub-block to become significant
at the same plane. The 48-cycle target is judged on the workload run.

Packet
======

Each tile pass is one packet. The receiver applies a base when its status is clean. It applies a
refinement only when the status is clean, its CRC word equals that of the base it holds for the
tile and its planes follow on. It drops anything else.

=========  ============================================================================
Word       Contents
=========  ============================================================================
header     [31:28] 0xA, [27] 0, [26] half tile, [25] class, [24] kind (0 base,
           1 refinement), [23:20] first plane, [19:16] last plane, [15:12] 0, [11:0] tile
payload    N words, N >= 0
CRC        CRC-32 of the tile's pixels as read by this pass
status     [31:28] 0x5, [27:18] 0, [17] aborted, [16] AXI error, [15:0] N.
           ``stream_last`` is set on this word only.
=========  ============================================================================

An aborted close is the single word 0x5002_0000 (aborted, N = 0) with ``stream_last``. The
net side sends it after a core reset cut a packet that had started on the port.

A full-tile base pass from plane 10 to plane 0 is at most 4 x 11 x 48 x 33 = 69,696 bits,
2,178 words, within the 16-bit count. The smallest payload is one bit per group, 48 bits per
sub-block plane, so a packet is never shorter than 6 words.


Output FIFO and stream
======================

* The 256x32 two-port SRAM is written on ``clk_core`` by the packer (port A) and read on
  ``clk_net`` (port B). Gray-coded 9-bit pointers cross through two-flop synchronizers each
  way.
* A flop FIFO of depth 8 carries the address of each packet's status word from the core to the
  net side, where it is qualified by the synchronized write pointer. ``stream_last`` is set when
  the read address equals the address at its head.
* The packer waits while the FIFO or the end FIFO is full. Eight packets of 6 words fill the
  end FIFO with only 48 words in the data FIFO.
* ``stream_valid``, ``stream_data`` and ``stream_last`` leave registers and are stable while
  ``stream_valid`` is high and ``stream_ready`` low.
* The core writes at most one word a cycle (472 MB/s) and the net side can read one a cycle
  (500 MB/s), so the FIFO fills only while ``stream_ready`` is held low.


Crossings
=========

===================  ==========================================================================
Crossing             Scheme
===================  ==========================================================================
output FIFO          Gray 9-bit pointers through two-flop synchronizers, data in the 2P macro,
                     depth-8 flop FIFO of packet ends
budget               net-side pending register (newest budget wins, skipped intervals counted,
                     saturating at 255) and a held register that stays stable through a request
                     and acknowledge toggle pair into ``clk_core``
register port        four-phase request and acknowledge between ``clk_reg`` and ``clk_core``,
                     address, write flag and data held by the register side
resets               carried to other domains only as the reset rules below describe
===================  ==========================================================================


Reset rules
===========

No port accepts a transfer while the logic behind it is in reset. ``m_axi_rready`` and
``m_axi_arvalid`` are low while the core is in reset. ``stream_valid`` is low while the network
side is in reset, and no word is read from the FIFO while either side is. ``reg_ack`` falls
within three rising edges of ``clk_reg`` after the core reset is asserted and stays low while the
core is in reset.

A reset reaches another domain through two flip-flops of that domain's clock, which that
domain's own reset clears, so it clears registers there only just after an edge of their clock.
The core and network sides of the output FIFO and of the budget channel each stay in reset after
their own reset until the other side's copy of it has asserted, so a reset of any length empties
both sides. Both ``clk_core`` and ``clk_net`` must run for these sides to leave reset.

Core reset alone
----------------

* Every core register returns to its reset value, and the initialization sweep runs after the
  release. The credit and the interval count are zero until the next budget event.
* The interconnect's AXI port is reset with the core, so no beats are owed after the release.
* The output FIFO is emptied. The net side sees the core reset two or three ``clk_net`` edges
  after it is asserted, then stops reading the FIFO and resets its read pointer. Until then the
  port may still send words of the packet. A word that the port offers at that edge stays in the
  output register, unchanged, until it is taken, because an offered word may not be withdrawn
  under the valid/ready handshake. Once that word is taken (or at once, if none is offered) and
  the core is out of reset, the net side sends the aborted close before any new packet if a
  packet is open on the port (at least one word transferred without its last).
* Both halves of the budget toggle pair are held in reset while either side is in reset, so
  the channel restarts idle and no event comes from the reset. A budget whose toggle pair the
  reset cut is lost. A budget still pending on the net side is delivered after the release.
* The core's side of the FIFO and of the budget channel leaves reset about three core cycles
  after the core's own release, once it has seen the network side's copy of the reset.
* A register request that is high when the core leaves reset is served then, with the address,
  write flag and data that the register side holds for it. The register side loads them only
  while its request is low, so inputs that the master changes after it drops ``reg_req`` never
  reach the core. A write may therefore take effect twice, which no register's meaning depends
  on.
* The core reset clears ``core_idle``, which the register side sees through two ``clk_reg``
  flops. The flag rises once the core's request synchronizer, refilled for two core edges after
  the release, shows the request low with no acknowledge, and stays high until the next core
  reset. The register side raises no new request until it sees the flag high and the
  acknowledge low, so the acknowledge of a request that the core took again after the reset
  never answers the next one. Where the core takes a request again, that request was high at
  the reset, so ``reg_ack`` falls no earlier than the second ``clk_reg`` edge after the reset
  started, and the master raises its next request only after it sees ``reg_ack`` low: the copy
  of the flag that gates that request was taken after the reset.

Net reset alone
---------------

* The output FIFO is emptied. The core's write pointer is held in reset from the second or third
  ``clk_core`` edge after ``rst_net_n`` falls until two ``clk_core`` edges after the network
  side's hold ends, three ``clk_net`` edges after the network domain leaves reset.
* The packer drops the rest of its packet and commits it as aborted, so the tile goes back to
  pending. The first word on the port after a net reset is always a header.
* The core starts the refresh sweep. The commits of passes claimed before it are stale and
  dropped (section Dispatch and commit), so a packet lost in the FIFO never leaves its tile
  marked as sent.
* The budget toggle pair is held in reset on both sides, as for a core reset. The net reset
  reaches the core through a copy that samples the network side's hold, which falls before the
  request toggle is cleared, so the core's side is in reset by the edge on which the toggle's
  change leaves its two flops, and a net reset never makes a budget event. The pending budget is
  cleared.
* The credit and interval count in the core are unchanged.

Register-port reset alone
-------------------------

* The register side drops its request. The core completes a request that it has already seen
  or never sees it, as the four-phase protocol allows.
* The held address, write flag and data have no reset, so a request that the core sees in the
  two core cycles after the reset started is still carried out exactly as issued.
* After its own reset the register side treats the core's acknowledge as idle until it has
  seen it low. A fresh request in the first cycle after the reset can therefore not take the
  acknowledge of the request that the reset cut.
* Core state, the credit and the stream are unaffected.


Test
====

* Full scan with mux-D scan flops (``sg13g2_sdfrbp``) in sixteen chains, each in one clock
  domain. Chains 0 to 13 are in the core domain, chain 14 in the network domain and chain 15 in
  the register domain. Chains are balanced within each domain.
* No chain ends on the first stage of a synchronizer.
* Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, with SCE on ``scan_en``. The classifier,
  transform, coder, packer and the banks' registers are gated by their enables.
* The SRAMs are disabled while ``scan_en`` is high.


A1 metal-only respin
====================

* Starved-link rule. Below the low watermark, text tiles that are not yet lossless stay
  eligible. Picture refinements still stop. The change rewires one input of the kept
  low-watermark cell of the text slot. A0 keeps at least 0.4 ns of setup slack on that path, so
  the detour through spare cells still meets timing.
* Budget-starved status bit (``STATUS.budget_starved``). It is set at a budget event when the
  credit was zero in every cycle since the previous budget event, and cleared by writing 1. The
  time from a core reset to the first budget event is no interval, and a network reset neither
  makes an event nor ends an interval. A0 reads this bit as zero, and its write strobe and read
  multiplexer are per bit. A0's live ``credit_empty`` bit already decodes credit = 0.
* Each change uses at most 30 spare gates. No cell is added or moved, so antenna repair on the
  rerouted nets uses the spare diodes or layer changes.
* Every layer through Cont, and the base-layer fill, matches A0 by layer XOR. A1 is proved
  equivalent to the A0 RTL with both changes, and is signed off with the same limits.


Revision B0
===========

B0 is a full-layer revision. It keeps A0's ports, pin placement, macros, clocks, modes,
constraints and outline, and has A1's function in its RTL (the starved-link rule and
``STATUS.budget_starved``). Its changes raise the encode rate, so that building a changed
screen to lossless is set by the link's budget rather than by the encoder. B0 is built from its
own design file, which reads B0's own versions of the fetch unit, the wavelet, the coefficient
buffer, the plane coder, the scheduler and the register port. A0 and A1 stay as released.

Rate targets
------------

Each figure is printed by the testbench inside the existing runs and is a goal of B0's
sign-off. "No detect sweep" means ``CONTROL.detect_hold`` = 1.

==============================  =========  ========================================================
Figure                          Bound      Measures
==============================  =========  ========================================================
refine1_subblock_cycles         <= 72      one-plane refinement, cycles a sub-block, no detect sweep
refine2_subblock_cycles         <= 96      two-plane refinement, no detect sweep (48 a plane)
sweep_refine_subblock_cycles    <= 96      one- or two-plane refinement while a detect sweep runs
sweep_detect_pixels_per_cycle   >= 1.172   detect rate while encode work waits
refine1_tile_cycles             <= 320     steady one-plane refinements, pass start to pass start,
                                           no detect sweep
==============================  =========  ========================================================

The 1.0 figures stay: 4.0 detect pixels a cycle with no encode work, 48 cycles a plane, a
change decision in at most 7 cycles and the one-cycle governor loop.

The bounds follow from the port and the wavelet's writes:

* A sub-block is 64 beats, and a one-plane refinement writes 3 x 24 = 72 buffer words (sign,
  slot 12 and the plane), so 72 cycles is the writer's bound. Two planes write 96 words, and the
  coder needs 2 x 48 = 96 cycles.
* The detect floor is a 1920x1200 sweep (2,304,000 pixels) within one 60 Hz frame at 118 MHz
  (1,966,000 cycles), 1.172 pixels or 0.293 beats a cycle. With the port at one beat a cycle,
  encode passes can have at most 0.707 beats a cycle while a sweep runs, which is 90.6 cycles
  for a sub-block's 64 beats.
* A pass of four one-plane sub-blocks takes 4 x 72 = 288 cycles at the writer's bound. The
  remaining 32 cycles of refine1_tile_cycles cover the pass's start and the transform's
  pipeline.

The testbench takes the sub-block figures at the AXI address channel, from the first burst of
one sub-block to the first burst of the next inside a pass, over 24 whole passes of noise tiles.
sweep_refine_subblock_cycles is the slower of a window of eight one-plane passes and one of 24
two-plane passes beside the sweep, and in both the testbench checks that detection got its
floor of 5 beats in 16. A third window of eight one-plane passes beside the sweep, not part of
any figure, checks the floor while the memory takes a burst address in about one cycle of three,
where an encode burst is ready in nearly every cycle that the address channel frees, so that
the floor rests on a due detect burst going first. A figure past its bound fails the run as well
as the goal.
It tells encode bursts from detect bursts by their addresses only. Where a pass reads the tile
that the sweep is reading, one address can belong to either, and the two streams can trade
places for the rest of the tile, and for further tiles while the passes take the tiles in the
sweep's order. The counts of each kind stay right, but the times do not. So the figures leave
out each pass that shares its tile with the sweep at one of its bursts, and a packet undoes a
trade: a tile is dispatched again only after its pass has committed, so a packet of a tile whose
pass the testbench has not seen end shows that the streams have traded places. Run b08 found
this: the sweep run's window read 102.6 cycles a sub-block under the simulator of ``make sim``
with the transform's passes overlapped, because two passes were timed on the sweep's bursts
(204 to 206 cycles a sub-block) while the writer closed their sub-blocks every 96 to 101 cycles.

Detect hold
-----------

``CONTROL.detect_hold`` (bit 2, B0 only) stops the detect sweep from starting a new detect pass.
A detect pass under way completes with its decision, and the sweep keeps its place, so it resumes
with the next tile when the bit is cleared. Picks and encode passes go on. Firmware can set it
to finish building a static screen to lossless at the coder's rate.

Fetch arbitration
-----------------

In A0 the detect sweep takes every free burst slot while the transform's FIFO has no room, and an
encode pass gets about one beat in four (SP-15). B0 issues bursts by these rules:

* An encode burst is still issued only when the transform's FIFO has room for all its beats,
  and it goes ahead of a detect burst when both are ready.
* Detection earns 5 beats of port time in every 16 cycles, whatever the encode side does, and
  each detect burst spends 4. The account saturates just below two bursts and never falls
  below zero, so after a hold or a pause at most two due bursts go first. A detect burst is due
  once a whole burst is earned, and a due burst goes ahead of a ready encode burst. Encode passes
  therefore keep up to 11 beats in 16 (93.1 cycles for a sub-block's 64 beats) and the sweep at
  least 1.25 pixels a cycle, above the floor of 1.172. Because the floor is earned by time, it
  holds at every read latency up to 64 cycles.
* While encode work is under way, a detect burst that is not due is issued only when the
  transform's FIFO holds at least 12 beats and no detect burst is outstanding. Encode work
  counts from a waiting pass descriptor until the transform has taken the pass's last beat, so
  detect bursts cannot fill the queue between two passes. With 12 beats waiting the transform
  sets the pace, and the spare port goes to detection. A spare rule of 8 beats and two bursts
  made the next encode burst wait long enough to starve two-plane refinements under the sweep
  (117.4 cycles a sub-block against 100.0, sweep run of run b07).
* With no encode work, detect bursts take every free slot as in A0.

The encode rates also need a short read latency, because an encode burst waits for room in the
transform's 16-beat FIFO, and so at most 16 beats of a pass are in flight. Counted from the
issue of a burst to its first beat in that FIFO, the reference model meets 72 cycles a
sub-block up to 14 cycles of latency, and 96 while a sweep runs up to 16. The fetch adds 3 of
these cycles to the memory's own latency, which is 6 cycles in the testbench. Encode passes
hold at most 4 of the 16 places, so detection keeps its floor of 5 beats in 16 cycles up to a
latency of 147 cycles (48 / (L + 6) beats a cycle, derived as in section Detection rate).
* At most 16 bursts are outstanding in all, and ``m_axi_rready`` stays high.

Wavelet collection and intake
-----------------------------

A0's level-1 collection holds one row pair, and the wavelet takes no beat while that pair waits
for the writer, so beats and buffer writes take turns (SP-11). B0 works as follows:

* The level-1 collection is doubled. Each group of a row pair goes into fill registers (the
  finished row 8+k and the right half of row k) and into the low-band store for level 2, and the
  writer reads a second set of registers. A pair that ends while the writer's set is free goes
  straight there. Otherwise it waits in the fill registers while the front takes the next two
  rows, so the front stalls only when both sets are full or the previous low band is still in
  the level-2 intake.
* The writer gives a level-2 job the port first unless a level-1 pair is waiting, because a
  level-2 job left waiting stops the level-2 intake and then the front. The last level-2 job of
  a sub-block closes it and waits for the last level-1 job.
* The coefficient buffer gives the writer the other buffer in the cycle that closes a
  sub-block, and gives the coder the next finished buffer in the cycle in which it releases one.
* Passes overlap in the transform. The front takes the first beat of the next pass as soon as
  the last beat of a pass is in, while the writer finishes the earlier pass. The front and the
  writer each hold a copy of the pass descriptor: the writer's copy goes with each finished
  sub-block to the coefficient buffer, and the writer takes the next pass's copy in the cycle
  that closes the last sub-block of its pass. A third pass waits until then. In A0 the
  transform took no beat of a new pass until the writer had closed the last sub-block, so its
  pipeline emptied between passes, about 23 cycles a pass of one-plane refinements (run b08).

A one-plane refinement then keeps the write port busy in every cycle, 72 cycles a sub-block.
The buffer writes are as in A0.

A0's coder takes 2 x 48 + 4 = 100 cycles for a two-plane sub-block, because one start cycle and
three reads of row 0 come before the first group, and it holds its buffer to the end. B0's coder
reads slot 12 in the first plane only, since later planes take significance from the map, and
hands a buffer back as soon as it has read the last word that it needs. In a sub-block of two or
more planes that is the sign word of row 15 in the last plane, and the coder reads row 0 of the
next finished buffer while it codes row 15, so a two-plane sub-block takes 96 cycles. A
one-plane sub-block hands its buffer back after its last slot-12 word, at 51 cycles, below the
writer's 72. The first group of a packet waits in the coder until the packer has closed the
packet before, so that ``PERF_PLANE_CYCLES`` stays at 48 a plane.

Each buffer's round trip is then 1 + 95 + 96 = 192 cycles for two two-plane sub-blocks, with no
cycle to spare. With two coefficient buffers, the first sub-block of a refinement that follows a
base pass still waits for the coder to finish the base pass's last sub-block (about 240
cycles). The rate figures are therefore taken over steady runs of refinements.

Slot refill
-----------

In A0 a pick consumes its slot until the next merge, so each slot starts at most one pass a
scan sweep (SP-14). B0 refills a consumed slot from candidates kept from the last sweep, and
gives exactly the tile that a merge of that sweep would give without the tiles picked since.

* A sweep reads all five banks at addresses 0 to L, where L is min(T, 512) - 1 and T is the
  display's tile count. A small display is therefore swept again within a few dozen cycles
  (48 on the workload's display of 32 tiles). Every entry inside the display is still read once
  a sweep, so the stamp clamp keeps ages from wrapping.
* During a sweep each bank keeps, for each slot, its candidate and its second, the best eligible
  entry other than the candidate. Both rank by age, then by the lower ``next_plane`` for
  refinements, then by the lower address. A sweep runs while the held set of the sweep before
  still gives picks, so an entry of that held set that was unused when its read was granted
  stays out of the candidate and second: it may be picked after the read. Its key as read is
  kept with it instead.
* When the last address of a sweep is in, each bank's candidate and second and the entries kept
  from its held set that are still unused are ranked by key and then by the lower address, and
  the best two are copied into a new held set with a use count of 0. The copy waits for a cycle
  without a pick and empties the three slots, and a merge loads them.
* A merge looks at the banks in order 0 to 4. A bank offers its candidate while its count is 0
  and its second while its count is 1. At count 2 it offers a blocker with the second's key,
  which can win but is never loaded, because the bank may hold further tiles that rank above
  the other banks' entries. The highest key wins, and on equal keys the lower bank. A slot whose
  winner is a blocker stays empty until the next sweep.
* A pick advances the count of its bank for that slot, and a refill merge follows. The slot is
  valid again 9 cycles after the pick.

A refill can offer a tile whose state changed after the sweep read it, by change detection or a
commit. The dispatch's compare-and-set refuses such a pick as before (section Dispatch and
commit), so no tile is encoded twice, and the refused pick counts as a use. A slot gets at most
two picks a sweep from one bank, so a change confined to one bank of a large display refines at
two tiles a slot a sweep of about 540 cycles: 292.1 cycles a pass in the slowest window of 48 on
a 60x9-tile display whose text tiles are all bank 0's (run r35).

Register-port reset
-------------------

In A0 the register side treats the acknowledge as idle after its own reset until it has seen it
low. That holds at the specified clocks by timing margin only. B0 makes it hold at any ratio of
the clocks.

* The register-port reset also reaches the core domain through a reset synchronizer there,
  which asserts at once and releases two core edges after the register side leaves reset. It
  clears one flop, ``idle_seen``, which rises one core edge after that release and is carried
  back to ``clk_reg`` through a two-flop synchronizer.
* After its own reset the register side raises no request until it sees ``idle_seen`` high and
  the acknowledge low. When ``idle_seen`` rises, the request that the reset cut has passed both
  stages of the core's request synchronizer, so its acknowledge is low and cannot rise again.
* The access path takes no part in the register-port reset, so the core's request never falls
  inside a core cycle, and a request that the core sees in the two core cycles after the reset
  started is still carried out exactly as issued (SP-4). Only ``idle_seen`` is reset across the
  domains, and it feeds nothing but a synchronizer.
* The first request after a register-port reset is acknowledged up to about two ``clk_reg``
  cycles later than in A0. In test mode the core's copy of the reset follows the pin, so the
  construction holds in the functional mode.

Register map
------------

* ``CONTROL.detect_hold`` (bit 2) is added.
* ``STATUS.stream_aborted`` (bit 4) is taken out of B0's map. It read 0 in A0 and A1. An aborted
  close is seen on the stream, where the receiver needs it. Bit 4 is now an unlisted bit.

Layout
------

* The floorplan scripts, the macro placement and the outline are A0's. Every pin is placed where
  A0's final layout has it, from a list generated from A0's DEF, and the abstract is checked
  against that list.
* B0 has about 20,900 more cells than A0 (68,456 against 47,538 synthesized, run r36), about
  11,800 of them in the slot refill's copy, which raises the starting utilization at 53%'s
  counting from 53.0% to 61.6% in the same core.
* Each SRAM read register that alone loads a macro output is moved beside its pin after global
  placement, as section Read path of the state banks requires.
* The synchronized core reset is distributed by a balanced buffer tree that the flow builds after
  placement: at most 8 loads a buffer and every load at the same depth, in place of the repair
  chain of A0 (up to 26 buffers in series). Its depth, arrival and recovery and removal slack are
  given in Rashtel-PXE tile encoder integration notes.
* The routed database gets a repair of slew and load limits on the flow's own extraction,
  because detailed routes detour round the crowded north band. The stage repeats on fresh
  extraction until no limit or slack miss is left. ``scan_en`` leaves the case analysis while
  limits are checked and repaired, as in C0, since its tree carries no slew under it: sign-off
  read 3.05 ns against 2.51 behind a weak inverter of B0's tree before (run r36).
* A second stage on the routed database moves each register whose clock arrives later than the
  earliest core-clock sink plus the skew limit less 0.05 ns to the nearest leaf of the same tree
  root that has room under the fanout limit of 8 and no sink past that bound, and routes the
  changed clock nets again. It adds and moves no cell. A leaf whose registers lay in two groups
  225 um apart had put B0 0.2 ps over the 0.6 ns limit (run r36).
* A kept cell and spare cells are placed as in A0, so that a later metal-only change is
  possible (at least 3% of the standard-cell area, every site within 60 um).


Revision C0
===========

C0 is a full-layer revision that takes power out of B0. It keeps B0's function, ports, pin
placement, outline, register map, packets and rate figures, and is built from its own design
file with B0's files, C0's own versions of the units that change most, and the macro
``PXE_REV_C0`` for the smaller changes. What may move is the cycle timing of internal events:
when a scan sweep runs, in which cycle a bank is read, and when a change decision's write
reaches a bank. The goal is at most 90 mW on the workload run at the typical corner, against
B0's 116.43 mW (run r22), with B0's rate goals held.

Where B0's power goes
---------------------

Sign-off's power report of B0's release layout on the workload run (32 tiles, one bank of
the five in use) gives each instance's power. The figures below are grouped by unit and by
kind (run p02 gives the full breakdown).

=====================================  ==========  ==============================================
Group                                  mW          Cause
=====================================  ==========  ==============================================
state banks, five 512x64 macros        26.93       scan reads of all five banks at one address in
                                                   about two cycles of three (``A_MEN`` duty 0.66)
flip-flops, 15,466 in all              49.34       5,878 of them on free-running clocks, about
                                                   5 uW each
spare flip-flops, 489                  2.54        on the free-running core clock
clock buffers and gates                22.63       2,278 leaf buffers, of which 915 on the free
                                                   clocks draw 14.04 mW
coefficient buffers and output FIFO    7.77        reads and writes of the encode work
combinational logic                    7.19
leakage                                0.02
total                                  116.43
=====================================  ==========  ==============================================

A read of a 512x64 bank costs 68.9 pJ (the kit's typical Liberty), 8.1 mW at full duty. A
clock edge with ``A_MEN`` low costs 0.35 pJ, and a change of an address pin about 0.01 pJ.
Banks 1 to 4 hold none of the workload's tiles, yet draw 21.48 mW. Of the flip-flops, 62% sit
behind B0's 47 clock gates (A0: 67%). Those that do not are in the scheduler (2,431), the tile
state (950), the fetch unit (877) and the small units. A free-running flip-flop draws 3.6 to
5.6 uW with its data still, a gated one 0.1 to 4.6 uW by how often its gate opens. The spares
cost about 3.6 mW with the 322 leaf buffers that drive them.

Changes
-------

Each change below is given with its estimated saving on the workload. Run p02 gives the
estimates and C0's runs give the measured figures.

* **Scan reads only banks that hold display tiles.** A scan read at address a enables bank b
  only if 512b + a is below the display's tile count T. The other banks keep ``A_MEN`` low and
  their address and data pins still. Every tile of the display is still read once a sweep.
  The tile state passes the mask of banks actually read with the result, and the scheduler
  takes a bank that was not read as outside the display, even where T changed meanwhile. At
  the first address of every sweep each bank's candidate and second are replaced, by the entry
  read or by none where the bank was not read, so a bank that holds no display tile offers
  nothing after the display shrinks. On the workload (T = 32) banks 1 to 4 are never read by
  the scan. Estimate: 21.5 mW.
* **Sweeps read only when they can matter.** The scan keeps B0's timing exactly: every sweep
  starts, takes its arbitration slots and ends with the copy and merge in the cycles that B0's
  would. A sweep is live, and reads the display's banks, when a sweep is wanted at its first
  address or the last sweep ended with any candidate. A sweep turns live from the next grant
  on when one becomes wanted while it runs. Otherwise it is a phantom sweep: its grants enable
  no bank, its results carry no bank, and its copy holds no candidate. A sweep is wanted after

  - a write that changes an entry inside the display: a claim, a commit, the initialization
    sweep, or a change decision that sets ``pending`` on an entry that is not pending or
    changes its class,
  - a change of the display's tile count,
  - 4,096 budget intervals since the last live sweep started, so that the stamp clamp reaches
    every entry long before an age can wrap. The largest age read is then 2^15 + 4,095, below
    2^16.

  The scan's own clamp write does not count, because it changes only ages, which the ranking
  already reads alike. A phantom sweep follows a sweep that found no candidate with no altering
  write since that sweep began, so every entry that it would read is still not eligible, and
  from the grant after an altering write the rest of the sweep reads as B0's does. One hazard
  remains: a write is forwarded into reads granted up to four cycles before it, which no demand
  can reach in time. A phantom read therefore still enables the bank of an open pass's tile (a
  list of up to four, in claim order) and of the tile that change detection holds for its
  decision, so a commit or a decision that lands on a read just granted finds it. With these
  rules C0's output stream and AXI address channel equal B0's cycle for cycle (run c02), so
  every candidate, refill, pick and packet is B0's. Once entries reach age 2^15, B0 clamps them
  at every sweep and C0 at live sweeps and on the entries that a phantom sweep's guard reads
  return. On a static screen whose ages have all passed 2^15, the guard read of the tile that
  change detection holds brings about one clamp a sweep (2,442 bank writes in 100,000 cycles in
  the D0 bench's static probe on C0). The ranking reads every such age as 2^15, so no pick
  differs, but the clamp's writes take other cycles than in B0. On the workload sweeps
  keep finding candidates, so nearly all of the saving comes from reading only the display's
  banks. On a static screen every sweep is a phantom sweep.
* **Change decisions write as in B0.** Every decision still writes the class, so
  ``PERF_DECISION`` and the decision's edges stay B0's (a write that changes nothing costs about
  0.03 mW). Only the sweep demand tells a decision that changes a field from one that does not,
  from the held lookup entry, one cycle after the write is granted, which still reaches the next
  scan grant.
* **Scheduler registers behind clock gates.** The scan pipeline loads only while scan results
  arrive, each bank's candidates only while its sweep runs, the held set only at the copy, and
  the merge stage only during a merge. Estimate: 8 of the scheduler's 12 mW.
* **Tile-state registers behind clock gates.** A bank's address pins load only when that bank
  is accessed, its read register only in the cycle after its macro read, and the write history
  and transport registers only when they carry a valid access. Estimate: 3 of 5 mW.
* **Spare flip-flops behind a clock gate.** The spare flip-flops hang on one clock gate whose
  test enable is ``scan_en``, so they still shift on their scan chains. Its enable comes from a
  register that loads 0 at every clock, because a tie cell there would stop the clock in the
  timer and leave the spare flip-flops and their chain neighbours unclocked. A later metal
  change that uses a spare flip-flop ties the enable high, which clocks all of them again. One
  gate a region of the die would limit that to the region's spares, but a metal change is rare
  and the 3.6 mW lie inside the goal's margin, so C0 keeps one gate. Estimate: 3.6 mW with
  their leaf buffers.
* **Clock gates placed by their loads.** Each clock gate is placed at the centre of its
  registers before the tree is built, so that the gated branches are short.

The rules for every new gate: valid bits and registers that hold a request until it is granted
stay on the free-running clock, or load on valid in or valid out, so that a bubble never leaves
a stage valid. A gate's enable comes from registered signals and reaches the gate within the
cycle, ahead of its registers' data by the gate's setup and the depth of its branch. The credit
and slot registers of the one-cycle governor loop stay on the free clock.

The estimates add up to 36 mW, so C0 should draw about 80 mW on the workload, 10 mW below the
goal (the sweep change saves little there, see above). On a busy 1920x1200 display the bank
change saves only bank 4 above address 231, about 2.9 mW, so there C0 draws about 97 mW. On a
static 1920x1200 screen the scan stops and its reads go. B0 draws 93.13 mW there, 39.14 mW of
it in its banks, and C0 27.01 mW, 0.29 mW in its banks (run p03). On the workload C0 draws 70.50
mW (run r28).

Requested items and where they stand
------------------------------------

=====================================  ====================  ===================================================
Item                                   B0 (run p02)          C0
=====================================  ====================  ===================================================
sweeps only when candidates can        26.93 mW of scan      phantom sweeps, and only display banks read
change or the clamp is due             reads
registers with an enable behind        62% of flip-flops     scheduler, tile state and spares gated; the fetch
clock gates                            gated                 unit and the small units as measured by C0's runs
whole idle units gated high in the     gated trees 8.40 mW   none: each unit's registers already sit behind
clock tree                                                   their own gates, whose branches draw nothing while
                                                             they are shut, and only the branch above a gate
                                                             would stop, a few buffers each
operands that no one consumes held     combinational logic   the address and data pins of banks that are not
still                                  7.19 mW in all        accessed; other operands (the transform's input on
                                                             detect beats) move a small share of 7.19 mW
=====================================  ====================  ===================================================

What stays equal to B0
----------------------

* Ports, pins, abstract, clocks, modes, constraints, outline and register map.
* Packets, bit for bit, for the same tile, pass kind and planes.
* The rate figures of section Revision B0 and the 1.0 figures (4 detect pixels a cycle, 48
  cycles a plane, the 7-cycle decision and the one-cycle governor loop).
* Which tile a merge loads from a given sweep, the refill rules, and the times of sweeps and
  picks, so the order of packets too.

What may move
-------------

* The cycles of the clamp's writes, once entries reach age 2^15, and with them the grants of
  the clients below the clamp in the state pipeline.
* ``STATUS`` and the performance counters read as in B0.

For firmware nothing changes. For the chip, C0's abstract and pins equal A0's and B0's, and
only its power and timing views differ.


Revision D0
===========

D0 is a derivative of C0 for a host chip with two 2560x1600 display heads (2560x1440 too). A
2560x1600 head has 80 x 50 = 4,000 tiles, more than the 2,560 entries of five 512x64 banks, so
D0 holds its tile state in four ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` banks (4,096 entries). It
keeps C0's function, ports, clocks, port budgets, packets and power behaviour, C0's two
coefficient buffers and output FIFO, and ``COEFFS_PER_CYCLE`` = 16. It has an outline of its own
with seven macros. D0 is built from its own design file with C0's files, D0's own tile state and
scheduler, and the macro ``PXE_REV_D0`` for the smaller changes. At four pixels a cycle a
2560x1600 frame takes about 1.02 million cycles (8.7 ms at 118 MHz), so detection keeps up with
60 Hz while no encode work runs. While encode passes run, detection keeps B0's share of 5 beats
in 16 (1.25 pixels a cycle), which was set for 1920x1200 (section Revision B0, Fetch
arbitration). A 2560x1600 sweep then takes about 3.28 million cycles (27.8 ms), so a busy large
display is checked about 36 times a second. D0 keeps that share, and with it C0's function and
the rate goal of 1.172 pixels a cycle.

Geometry and register map
-------------------------

==================  =============  ===========  =============================================
Register            Field          Reset        Legal values
==================  =============  ===========  =============================================
ID                  [7:0] = 0xD0   0x5058_10D0  A0 to C0 read 0x5058_1000
LINE_STRIDE         [15:6]         0x0000_2800  a multiple of 64, at least 128 x WIDTH_TILES
WIDTH_TILES         [6:0]          0x0000_0050  1 to 80
HEIGHT_LINES        [10:4]         0x0000_0640  16 to 1,600 in steps of 16
==================  =============  ===========  =============================================

The reset values give 2560x1600 with a packed frame (10,240 bytes a line). ``HEIGHT_LINES`` and
``LINE_STRIDE`` keep their fields, which already reach 1,600 lines and 10,240 bytes. Everything
else is C0's map. The tile index has 12 bits, and the highest tile of a 2560x1600 display is
3,999.

Tile-to-bank mapping
--------------------

Filled in tile order, a bank of 1,024 entries would hold nearly 13 tile rows of a 2560-wide
display. A change that lies in one screen region then lies in one bank, and B0's refill gives a
slot at most two picks from one bank a sweep (section Revision B0, Slot refill). A sweep of 1,000
addresses takes about 1,020 cycles, so one-plane refinements would start about 510 cycles apart,
against the 320 of the rate goal.

D0 therefore spreads neighbouring tiles over the banks. The bank of tile t is t[1:0] and its
address is t[11:2]. Any four neighbouring tiles of a row lie in four banks, so a change in one
region reaches every bank, and a slot gets up to eight picks a sweep.

* A sweep reads addresses 0 to L, where L = ceil(T / 4) - 1 for a display of T tiles (999 at
  2560x1600). A scan read at address a enables bank b only if 4a + b < T, so banks are still read
  only where display tiles lie, and every display tile is read once a sweep.
* Inside a bank the ranking is C0's: age, then the lower ``next_plane`` for refinements, then
  the lower address.
* A merge looks at banks 0 to 3. C0's merge breaks equal keys by the lower bank alone. With
  neighbouring tiles in different banks, tiles changed together have equal ages, so bank 0 would
  win every tie, spend its two picks and then block the slot with its second's key until the next
  sweep, which gives two picks a sweep again. D0's merge therefore breaks equal keys by the lower
  address and then the lower bank, which is the lower tile index.
* The candidate and second rules, the phantom sweeps, their demands, the guard reads for open
  passes and for the tile that change detection holds, and the stamp clamp are C0's, with four
  banks and 10-bit addresses.
* A bank that has given its two picks of a sweep offers nothing more to the merges until the
  next copy: D0 has no blocker. A refill is the best of the other banks' held entries, so it is
  not always the tile that a merge of the whole sweep without the picked tiles would give. A
  bank's third and later entries wait for the next copy, at most one sweep (about 1,020 cycles
  on a 2560x1600 display), while younger tiles of the other banks go first. Where the oldest
  tiles gather in one bank, C0's blocker would win the merge against the other banks' entries
  and leave the slot empty until the sweep ended.

Deeper candidate lists were the other way. Two more entries a slot and bank would cost about 750
flip-flops and a wider merge, and would still leave the large display at about 1,020 / 4 = 255
cycles a pick, with no margin once a sweep is slowed by other clients. Spreading costs no
flip-flops and gives about 128 cycles a pick.

On a 2560x1600 display whose changed tiles all lie in the first 12 tile rows (tiles 0 to 959,
addresses 0 to 239 of every bank), a sweep of about 1,020 cycles offers eight picks a slot, and a
pass of four one-plane sub-blocks takes about 290 cycles at the writer's bound. The testbench
prints the pass rate as ``bench_large_refine1_tile_cycles``, the slowest window of 96 one-plane
passes over the first 1,920 after the bases of the first 12 tile rows, which are text, with a
budget event every 200 ``clk_net`` cycles. The bound is 320.

Without the blocker every one of the 20 windows reads 292.0 cycles a pass, the writer's bound, in
sign-off's bench and in the project's simulator (run r36). With C0's blocker it read 326.8 cycles a pass in
sign-off's bench, where the refined tiles' ages gathered in one bank (run r35).

The price is on small displays. The workload's 32 tiles now lie at addresses 0 to 7 of all four
banks, so a sweep takes about 24 cycles instead of 48 and the scan reads about 1.3 entries a
cycle instead of 0.66 (section Power below).

Sizes
-----

* Initialization: the sweep writes all 4,096 entries in 1,024 cycles, banks in parallel, and
  ``STATUS.init_busy`` is set while it runs (8.7 us), against 512 cycles in C0.
* Read path: the 1024x64 macro's read access at the slow corner is 7.31 ns at the slew and load
  of A0's worst bank path (the kit's Liberty), 0.54 ns more than the 512x64's 6.77 ns there, and
  7.68 ns with sign-off's 5% derate. With 0.255 ns of uncertainty and about 0.32 ns of setup for
  a scan flip-flop, a read register under the pin has about 0.2 ns left for wire and clock
  arrival. A bank's clock pin may run up to 0.15 ns ahead of its registers (section Clock tree
  and power grid), so the layout lets the banks' clocks lead their read registers within that
  rule. The read data still goes straight into a register at the pin and is used only in the
  next cycle (section Read path of the state banks). Should the routed slack of this path still
  fall short, the fallback is a second read register, which takes the decision's spare edge (7
  of 7 cycles). D0's slack on this path is given in the integration notes.
* Decision: the change decision's edges are C0's, at most 7 cycles.
* Scheduler loop: the governor's one-cycle loop is C0's. A merge compares four offers instead of
  five, one level less, and the addresses it carries gain a bit.
* Cells: the scheduler keeps a candidate and a second for three slots in four banks instead of
  five, each with an address one bit wider. The fetch unit's column count and the tile index gain
  a bit. The estimate is C0's cell count less about 1,000 cells. The first synthesis gave
  52,440 cells, 2,159 fewer than C0's (run d01), and with the slot refill's copy D0 synthesizes
  to 63,029 cells, 4,222 fewer than C0's 67,251 (run r36).

Floorplan
---------

================================  =====  ==================  ===========
Macro                             Count  Size (um)           Area (um2)
================================  =====  ==================  ===========
RM_IHPSG13_1P_1024x64_c2_bm_bist  4      784.48 x 336.46     1,055,784
RM_IHPSG13_1P_256x48_c2_bm_bist   2      596.48 x 118.78     141,700
RM_IHPSG13_2P_256x32_c2_bm_bist   1      702.83 x 136.97     96,267
Total                             7                          1,293,751
================================  =====  ==================  ===========

* The outline is a 3:2 rectangle at 53% starting utilization, counted as for A0, from D0's first
  synthesis. With C0's synthesized cell area (1,130,190 um2) the core would be about
  2,620 x 1,747 um and the die about 2,660 x 1,787 um (4.75 mm2), under the 4.875 mm2 goal.
  D0's own outline is given in the integration notes, section Revision D0.
* Two banks sit on the north edge with their pins south and two on the south edge with their pins
  north, pushed east, so the southwest corner stays clear for the clock entry and the register
  port. The coefficient buffers face each other across their channel in the middle band and the
  FIFO stays at the east edge beside the stream pins, as in A0.
* Every pin group is on A0's edge, in A0's order: AXI on the west, budget, stream and ``clk_net``
  on the east, ``clk_core`` at the west end of the south edge with the register port, resets and
  scan.
* The die is about 12% wider and taller than A0's, so more of the core clock's loads lie far
  from the southwest corner. Insertion must stay at most 2.7 ns and skew at most 0.6 ns, SRAM
  clock pins included, as for A0. The trunk from the corner to the sinks' centroid grows by about
  220 um, about 0.1 ns over C0's 2.10 ns. C0's skew of 0.344 ns came from a gate whose registers
  lay on both sides of a bank, and D0's banks are 336 um tall against 191, so we expect 0.35 to
  0.45 ns, inside the 0.45 ns given to the tree. The routed layout has 1.98 ns of insertion and
  0.29 ns of skew (run d02).
* Spares follow A0's rule (at least 3% of standard-cell area, every site within 60 um). D0 gives
  each quadrant of the core a spare clock gate and enable register of its own, so a metal
  change that uses a spare flip-flop clocks only that quadrant's spares, about a quarter of
  them, in place of C0's one gate for all 489 (3.6 mW). Each enable register is a scan
  flip-flop that loads 0 at every clock, as C0's, and the gates' test enables join the
  ``scan_en`` tree, which the routed repair checks as in C0.

Power
-----

The estimates below are worked from the kit's typical Liberty and C0's measured breakdown. The
1024x64 macro's Liberty gives 91.8 pJ a read and 110.9 pJ a write (512x64: 68.9 and 80.0) and
0.44 pJ for a clock edge with ``A_MEN`` low. It gives no leakage, so none is counted. On the workload C0
reads bank 0 at a duty of 0.66 (5.38 mW, run r28). D0 reads about 1.3 entries a cycle for the
reason above, about 14.4 mW. The scan pipeline runs twice as many sweeps, about 1 mW more, and
the larger die adds about 2 mW of clock wire. The estimate on the workload is therefore about
82 mW against the 90 mW goal (C0 70.50 mW). Sign-off measured 81.08 mW, of which 15.13 mW in the
four banks, each enabled in 35% of cycles (run r30).

On a static 2560x1600 screen every sweep is a phantom sweep, and the banks see only the lookups
and decisions of detection, one each a tile a frame (about 8 uW). Detection runs at four pixels a
cycle as on C0's 1920x1200 static screen, which drew 27.01 mW (run p03), so D0 should draw about
29 mW there. The figure was not measured: the testbench's static run cannot build 4,000 tiles to
lossless within its limit of 7 million cycles (run p04).

What stays equal to C0
----------------------

* Ports, clocks, modes, constraints, port budgets and the register map but for the rows above.
* Packets, bit for bit, for the same tile, pass kind and planes.
* The rate figures of section Revision B0 and the 1.0 figures.
* The sweep timing rules, the refill rules but for the blocker, and the phantom sweeps. Which
  tile wins a merge can differ from C0's on the same display, because the banks hold other tiles
  and a bank with two picks of a sweep offers nothing more.

For firmware, D0 changes the geometry fields, their reset values, the ID and the time of
``STATUS.init_busy``. For the chip, D0 has its own outline, pins and views.


Sizes and margins
=================

Read path of the state banks
----------------------------

A bank's read data goes straight into a register placed under its pin and is used in the next
cycle. The 512x64 macros have a read access of 6.4 to 6.6 ns at the slow corner, 6.8 ns with
OCV, and the capture flop needs about 0.2 ns of setup at that slew. The path keeps
8.474 - 0.255 - 6.8 - 0.2 = 1.2 ns for the wire to the register and the clock skew between them,
so nothing else may sit on it. The 256x48 and 256x32 macros (5.3 ns, 5.6 ns with OCV) keep
2.4 ns.

SRAM input hold
---------------

The SRAM inputs need 0.85 to 1.05 ns of hold at the slow corner and 0.34 to 0.41 ns at the fast
corner. A register's clock-to-output is about 0.4 ns at the slow corner, so with the 0.05 ns
hold uncertainty about 0.7 ns must be added. It is added with delay cells at the roughly 1,000
SRAM inputs that toggle. The input count is 5 x 140 for the banks, 2 x 107 for the coefficient
buffers and 50 for the FIFO, 964 in all. The plan estimated about 1,500 delay cells. Hold repair
inserted 2,208 cells in run r13, counting every hold fix and not only those at the SRAM inputs,
and sign-off reads +0.047 ns of hold slack in run r15.

Governor loop
-------------

The loop must close in 8.474 - 0.255 = 8.22 ns, less the 0.4 ns kept for the A1 detour, so A0
has 7.82 ns. It is about 15 gate levels: clock-to-output, the 14-bit decrement at bit 2 with
saturation and the reload multiplexer, two 16-bit magnitude compares, eligibility, the
priority pick and setup. At 0.3 to 0.5 ns a level at the slow corner this is 4.5 to 6 ns, an
estimate. No run reports the loop's own delay. The loop meets timing within the sign-off setup
slack of +0.733 ns (run r15), and the A1 eligibility path through the kept cell has +1.706 ns
in the flow's own timing of run r15.

Detection rate
--------------

Detection runs at one beat of four pixels a cycle on a sweep with no encode work, and the
sweep run measured 4.000 pixels a cycle (run r15) at the testbench's memory latency of
6 cycles. A 1920x1200 frame is 576,000 beats, so a full sweep takes 4.88 ms at 118 MHz and
reads 1.89 GB/s.

The read latency L is counted in core cycles from the edge of the address handshake to the edge
that takes the first beat, so a burst's last beat is taken L + 3 cycles after its handshake. The
fetch unit holds a tag for each issued burst in one of 16 places and frees the place one edge
after the last beat. The next burst in that place is issued at the following edge and, with the
memory taking the address at once, reaches its handshake one edge later. Each place therefore
carries 4 beats every L + 6 cycles, and the 64 beats of the 16 places keep one beat a cycle up to
L = 58 (492 ns). Beyond that detection runs at 64 / (L + 6) beats a cycle, 3.66 pixels a cycle at
L = 64. These figures are derived from the tag release and not measured, because no testbench
run goes beyond 30 cycles.

Change decision
---------------

The decision counts 6 edges from the last beat on the pins to the SRAM write, against the limit
of 7, so one edge is spare. The decision run measured 6 (run r15), uncontended. The held
lookup has the whole detect pass, at least 256 cycles (128 for a half tile), to return, against
the 4 cycles of the state pipeline.

Coding
------

One plane of a sub-block is 768 coefficients, which is 48 cycles at 16 coefficients a cycle,
and the workload run measured 48.00 (run r15). A one-plane refinement is bound by its buffer
writes at 72 cycles a sub-block, and a run of planes in which every coefficient becomes
significant is limited by the packer to about 50 cycles a plane. Run b06 measured 272 cycles a
sub-block for every pass while the detect sweep runs, and 105 cycles for one-plane and 130 for
two-plane refinements with the sweep held off. All of these are given under Code.

Stream and FIFO
---------------

The largest payload is 2,178 words, far more than the 256-word FIFO, so the FIFO is a rate
buffer and a packet streams through it. When short packets queue behind a stalled stream, the
end FIFO of depth 8 fills first and stops the packer.

Initialization and scan
-----------------------

The initialization sweep takes 512 cycles (4.34 us). A scan sweep takes at least as long, and
longer while other clients hold the banks.

Summary
-------

=================================  ===========================================  ====================================
Path or figure                     Budget                                       Measured (run)
=================================  ===========================================  ====================================
state bank read into its register  about 1.2 ns after 6.8 ns read with OCV      not reported alone, every path
                                   and setup                                    meets setup by +0.733 ns (r15)
SRAM input hold                    1.05 ns slow, 0.41 ns fast, met with delay   hold slack +0.047 ns (r15)
                                   cells
governor loop                      one cycle, 8.22 ns, with 0.4 ns kept for     A1 path +1.706 ns (r15, flow)
                                   the A1 path
change decision                    7 cycles, last beat on the pins to the SRAM  6 cycles, uncontended (r15)
                                   write, one spare
detection                          4 pixels a cycle, memory latency up to 64    4.000 at 6 cycles of latency (r15),
                                   cycles                                       full rate up to 58 cycles, derived
coding                             48 cycles per sub-block plane                48.00 (r15)
one-plane refinement               72 cycles a sub-block                        272 with the sweep, 105 without (b06)
core clock                         insertion 2.7 ns (2.6 estimated), skew       1.98 ns, 0.23 ns (r15, flow)
                                   0.6 ns (0.45 for the tree)
IR drop                            3% per rail, fed at the TopMetal2 crossings  0.081% VDD, 0.062% VSS (r15)
spares                             at least 3% of cell area, 60 um reach (5.8%  4.52%, 56.3 um (r15)
                                   estimated)
outline                            3:2 at 53% starting utilization              2,353.0 x 1,568.7 um core at 52.93%
                                                                                (p01, unchanged in r15)
=================================  ===========================================  ====================================

The budgets were set before any run. The cell area, the insertion delay and the loop delay
were estimates, and the measured column now gives the figure of each run named there.
