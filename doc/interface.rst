====================================
Rashtel-PXE tile encoder interface
====================================

``pxe_encoder`` has four interfaces: an AXI4 read master toward the frame buffer, a budget
input from the network pacer, a coded stream toward the network, and a register port for
firmware. Each runs on one of three asynchronous clocks. Every data and handshake input is
captured by a register placed at its pin, and every output leaves a register. The exceptions
are the clocks, the asynchronous resets, ``scan_en`` and ``test_mode``.

Formats of the tile state, the code and the packet are given in Rashtel-PXE tile encoder
specification, sections Tile state, Code and Packet. This document gives what is seen at the
pins and registers.


Ports
=====

Clocks, resets and test
-----------------------

==============  ===  =====  =======  ==========================================================
Port            Dir  Width  Clock    Description
==============  ===  =====  =======  ==========================================================
clk_core        in   1               core clock, 118 MHz, pin at the southwest corner
clk_net         in   1               network clock, 125 MHz
clk_reg         in   1               register port clock, 50 MHz
rst_core_n      in   1               core reset, also the reset of the interconnect's AXI port
rst_net_n       in   1               network domain reset
rst_reg_n       in   1               register domain reset
scan_en         in   1               scan shift enable, also the clock gates' test enable
test_mode       in   1               bypasses the reset synchronizers
scan_in         in   16     (shift)  chain inputs
scan_out        out  16     (shift)  chain outputs
==============  ===  =====  =======  ==========================================================

* The resets are active low and asynchronous. Each is released inside the block on the second
  rising edge of its own clock after the pin rises. The domain is out of reset from that edge
  on. With ``test_mode`` high the pin drives the reset directly.
* Chains 0 to 13 are in the core domain, chain 14 in the network domain and chain 15 in the
  register domain.
* In shift mode ``scan_en`` and ``test_mode`` are high and all three clocks run at 25 MHz. The
  SRAMs are disabled while ``scan_en`` is high. ``scan_in`` is ignored and ``scan_out`` has no
  specified value in functional mode.

AXI4 read master (clk_core)
---------------------------

==============  ===  =====  ===============================================================
Port            Dir  Width  Description
==============  ===  =====  ===============================================================
m_axi_arvalid   out  1      address valid, low in core reset
m_axi_arready   in   1      address ready
m_axi_araddr    out  32     burst address, a multiple of 64
m_axi_arlen     out  8      always 3 (4 beats)
m_axi_arsize    out  3      always 3'b100 (16 bytes)
m_axi_arburst   out  2      always 2'b01 (INCR)
m_axi_arcache   out  4      always 4'b0000
m_axi_arprot    out  3      always 3'b000
m_axi_rvalid    in   1      read data valid
m_axi_rready    out  1      low in core reset, high from the core edge after the release
m_axi_rdata     in   128    four pixels, pixel 0 in bits [31:0]
m_axi_rresp     in   2      any nonzero value is an error
m_axi_rlast     in   1      must be high on every fourth beat
==============  ===  =====  ===============================================================

* Every burst reads one 16-pixel row of one sub-block, so a burst never crosses a 4 KB
  boundary. The address order of a pass is given in Rashtel-PXE tile encoder specification,
  section Passes over the AXI port.
* At most 16 bursts are outstanding. Beats must return in order, on one ID.
* ``m_axi_rready`` never falls inside a burst, so the block takes every beat as it comes.
* ``m_axi_rlast`` is not used to count beats. Its value on other beats, and a burst of other
  than 4 beats, give unspecified results.
* ``rst_core_n`` also resets the interconnect's AXI port (Rashtel-PXE tile encoder design
  review, DR-8). A burst cut by a core reset is owed no beats after the release.

Budget input (clk_net)
----------------------

==============  ===  =====  ===============================================================
Port            Dir  Width  Description
==============  ===  =====  ===============================================================
budget_valid    in   1      one-cycle pulse, one per budget interval
budget_bytes    in   16     bytes that the link may carry in the new interval
==============  ===  =====  ===============================================================

* Each budget that reaches the core is a budget event. The core loads its credit with the
  budget, advances its interval count by one and sets ``BUDGET_SKIPPED`` to the number of
  budgets overwritten since the previous event.
* Pulses may come in any pattern, back to back included. A budget that arrives while an
  earlier one still waits to cross is overwritten, and the skipped count rises by one
  (saturating at 255).
* A pulse sampled at or before the edge on which the network domain leaves reset is ignored.

Coded stream (clk_net)
----------------------

==============  ===  =====  ===============================================================
Port            Dir  Width  Description
==============  ===  =====  ===============================================================
stream_valid    out  1      word valid, low while the network domain is in reset
stream_ready    in   1      word taken when high with ``stream_valid``
stream_data     out  32     packet word
stream_last     out  1      high on the status word of a packet and on an aborted close
==============  ===  =====  ===============================================================

* A word is transferred on a rising edge of ``clk_net`` with ``stream_valid`` and
  ``stream_ready`` both high. ``stream_data`` and ``stream_last`` are stable while
  ``stream_valid`` is high and ``stream_ready`` low.
* A network reset is the only case in which ``stream_valid`` falls without a transfer (see
  Resets). A word offered when the network side has seen a core reset stays offered, unchanged,
  until it is taken.
* Packets follow each other with no gap word. Each starts with a header and ends with its
  status word.

Register port (clk_reg)
-----------------------

==============  ===  =====  ===============================================================
Port            Dir  Width  Description
==============  ===  =====  ===============================================================
reg_req         in   1      request
reg_write       in   1      1 = write, 0 = read
reg_addr        in   8      word index, one 32-bit register per address
reg_wdata       in   32     write data
reg_ack         out  1      acknowledge, low from the third ``clk_reg`` edge of a core reset
reg_rdata       out  32     read data, valid while ``reg_ack`` is high after a read
==============  ===  =====  ===============================================================

The port uses a four-phase handshake:

#. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and
   only while ``reg_ack`` is low.
#. The block performs the access in the core and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid from then until ``reg_ack`` falls.
#. The master drops ``reg_req``. The other inputs may change from then on.
#. The block drops ``reg_ack``.

While the core is out of reset, ``reg_ack`` rises within 16 ``clk_reg`` cycles of ``reg_req``
and falls within 16 cycles of ``reg_req`` falling. The path through the synchronizers each way
is about 7 cycles. ``reg_rdata`` has no specified value after a write.

The block holds ``reg_write``, ``reg_addr`` and ``reg_wdata`` as they were when it took
``reg_req`` until it has seen ``reg_req`` fall, so values that the master puts on them after
step 3 never reach an access, also around a core reset (see Resets).

Port timing
-----------

=================  ==============  ==============  ==============  ========
Interface          Input delay     Output delay    Driver          Load
=================  ==============  ==============  ==============  ========
AXI4 read master   3.4 ns          3.4 ns          sg13g2_buf_2    20 fF
budget input       4.2 ns                          sg13g2_buf_2    20 fF
coded stream       3.6 ns          3.6 ns          sg13g2_buf_2    20 fF
register port      10 ns           10 ns           sg13g2_buf_2    20 fF
scan (25 MHz)      10 ns           10 ns           sg13g2_buf_2    20 fF
clocks                                             sg13g2_buf_8    20 fF
=================  ==============  ==============  ==============  ========

Delays are relative to the interface's own clock.


Registers
=========

Unmapped addresses read 0 and ignore writes. Bits not listed read 0 and ignore writes. A
write to a read-only register is ignored unless the table says otherwise.

=======  =================  =============  ===========  =========================================
Addr     Name               Access         Reset        Fields
=======  =================  =============  ===========  =========================================
0x00     ID                 RO             0x5058_1000  [31:16] 0x5058, [15:8] COEFFS_PER_CYCLE,
                                                        [7:0] 0x00
0x01     CONTROL            RW             0x0000_0000  [0] enable, [1] refresh (write 1 starts
                                                        the refresh sweep, reads 0),
                                                        [2] detect_hold (B0)
0x02     STATUS             RO, W1C        0x0000_0005  [0] init_busy (RO), [1] axi_error (W1C),
                                                        [2] credit_empty (RO), [3] budget_starved
                                                        (A1, W1C, reads 0 in A0),
                                                        [4] stream_aborted (A0 and A1,
                                                        reads 0; not in B0)
0x03     FRAME_BASE         RW             0x0000_0000  [31:6] frame base address
0x04     LINE_STRIDE        RW             0x0000_1E00  [15:6] line stride in bytes
0x05     WIDTH_TILES        RW             0x0000_003C  [5:0] display width in tiles
0x06     HEIGHT_LINES       RW             0x0000_04B0  [10:4] display height in lines, bits
                                                        [3:0] of the count read 0
0x07     CODING             RW             0x0000_0016  [3:0] base_plane, [5:4] refine_planes
0x08     WATERMARKS         RW             0x0400_0100  [15:0] low, [31:16] high, in bytes
0x09     CLASS              RW             0x0010_0008  [4:0] max_colours, [25:16] min_edges
0x0A     CREDIT             RO             0x0000_0000  [15:0] credit, [31:16] interval count
0x0B     BUDGET_SKIPPED     RO             0x0000_0000  [7:0] budgets skipped before the last
                                                        event
0x0C     PERF_PLANES        RO, W clears   0x0000_0000  [31:0] sub-block planes coded
0x0D     PERF_PLANE_CYCLES  RO, W clears   0x0000_0000  [31:0] coder cycles over those planes
0x0E     PERF_DECISION      RO, W clears   0x0000_0000  [7:0] largest decision time in cycles
=======  =================  =============  ===========  =========================================

The ID shown is for ``COEFFS_PER_CYCLE`` = 16. STATUS reads 0x0000_0005 after a core reset,
because the initialization sweep runs and the credit is 0 until the first budget event.

D0, the derivative for 2560x1600 heads, differs in four rows. Its other registers are C0's.

=======  =================  ===========  ==========================================================
Addr     Name               Reset        Fields
=======  =================  ===========  ==========================================================
0x00     ID                 0x5058_10D0  [31:16] 0x5058, [15:8] COEFFS_PER_CYCLE, [7:0] 0xD0
0x04     LINE_STRIDE        0x0000_2800  [15:6] line stride in bytes
0x05     WIDTH_TILES        0x0000_0050  [6:0] display width in tiles
0x06     HEIGHT_LINES       0x0000_0640  [10:4] display height in lines, bits [3:0] read 0
=======  =================  ===========  ==========================================================

Legal values
------------

==================  ==========================================================================
Field               Legal values
==================  ==========================================================================
FRAME_BASE          any multiple of 64
LINE_STRIDE         a multiple of 64, at least 128 times the width in tiles
WIDTH_TILES         1 to 60, in D0 1 to 80
HEIGHT_LINES        16 to 1,200 in steps of 16, in D0 16 to 1,600
base_plane          0 to 10
refine_planes       1 or 2
WATERMARKS          low at most high
max_colours         0 to 31, where 16 or more passes every tile on colour count
min_edges           0 to 960
==================  ==========================================================================

Other values give unspecified results. FRAME_BASE, LINE_STRIDE, WIDTH_TILES and HEIGHT_LINES
are written while ``CONTROL.enable`` is 0, followed by a refresh. Writing them while the block
runs gives unspecified packets until the next refresh.

Register behaviour
------------------

* ``CONTROL.enable`` starts the detect sweep at tile 0 and allows picks. Clearing it stops new
  detect bursts and new picks from the core cycle after the write takes effect, before
  ``reg_ack`` rises. An address already offered completes its handshake, detect bursts already
  issued complete and their beats are discarded, and encode passes already started run to their
  end over their tiles as laid out when they started, send their packets and commit. A detect pass cut off by clearing ``enable`` makes no
  decision. After an initialization sweep with ``enable`` set throughout, the detect sweep goes
  on with the next tile in raster order.
* ``CONTROL.refresh`` starts the initialization sweep, so every tile is sent again at base.
  ``STATUS.init_busy`` is high while a sweep runs (512 core cycles, 1,024 in D0).
* ``STATUS.axi_error`` is set by any beat with a nonzero ``m_axi_rresp``.
* ``STATUS.credit_empty`` is high while the credit is 0.
* ``STATUS.budget_starved`` is implemented in A1 and reads 0 in A0. In A1 it is set at a budget
  event when the credit was 0 in every core cycle from the cycle after the previous budget event
  up to and including the cycle of this one. It stays set until a write with bit 3 at 1. The
  first budget event after a core reset only opens an interval, so the time from the reset to
  that event never sets the bit. A core reset clears the bit. A network reset makes no budget
  event and leaves the interval running.
* ``STATUS.stream_aborted`` is not implemented in A0 and A1 and reads 0. An aborted close is
  seen only on the stream. B0 takes the bit out of its map, and bit 4 reads 0 there as an
  unlisted bit.
* ``CONTROL.detect_hold`` exists in B0 only. While it is 1 the detect sweep starts no new detect
  pass, and picks and encode passes go on. A detect pass under way completes, and the sweep
  resumes with the next tile when the bit is cleared. A0 and A1 read bit 2 as 0 and ignore it.
* ``WATERMARKS`` sets the credit at which refinements may start. Bases start at any credit.
  In A0 a text refinement needs the low watermark. In A1 it needs none (the starved-link rule),
  so the text tiles of a starved link still reach lossless. Picture refinements need the high
  watermark in both revisions. The slots are given in Rashtel-PXE tile encoder specification,
  section Governor.
* ``CREDIT`` gives the credit and the interval count sampled in one core cycle.
* ``PERF_PLANES`` counts sub-block planes coded. ``PERF_PLANE_CYCLES`` adds, for each plane,
  the core cycles from its first group entering the coder to its last, both counted. A plane
  that never stalls adds 768 / ``COEFFS_PER_CYCLE`` (48 at 16). The average plane time is
  ``PERF_PLANE_CYCLES`` / ``PERF_PLANES``. A plane's own count stops at 255 cycles, so a plane
  held longer behind a stalled stream adds 255.
* ``PERF_DECISION`` holds the largest decision time over detect passes that wrote the tile
  state. The time is counted in core cycles from the cycle in which the tile's last beat is on
  the pins (cycle 0) to the SRAM write edge. An uncontended decision reads 6, against the limit
  of 7. The scan's clamp writes go ahead of a decision, so once tile ages reach 2^15 a decision
  that meets only clamp writes can read up to 13. The register saturates at 255.
* A write of any value clears a PERF register.


Where requests meet
===================

One tile
--------

======================================  =====================================================
Case                                    Outcome
======================================  =====================================================
change decision and commit              Order free. If the decision is written first, a base
                                        commit clears pending and the signature holds the
                                        pass CRC, so the next detect sweep finds the tile
                                        again if the sent pixels are not the current ones.
                                        If the commit is first, the decision sets pending
                                        and the tile is sent again at base.
change decision and dispatch            A decision granted before the dispatch's read is
                                        seen by the check. A later one sets pending on the
                                        tile in flight. A refinement's commit keeps it, so
                                        the tile is sent again at base. A base commit clears
                                        it, as in the row above.
two picks of one tile                   The second dispatch finds the tile in flight, or
                                        at another plane, and is dropped. A tile has at most
                                        one pass in flight, except as in the next row.
sweep and a pass in flight              Order free. A commit written before the sweep
                                        reaches the tile is overwritten, and the tile is
                                        sent again. A commit written after it wins, and its
                                        packet ended after the sweep started.
scan clamp and commit                   Order free. A clamp can overwrite a fresh stamp,
                                        which only makes the tile look older.
======================================  =====================================================

For the testbench these rules give two checks that hold in every case:

* After the frame buffer stops changing, two detect sweeps and the passes they start are
  enough for the last clean base packet of every tile to carry the CRC of its current pixels.
  Refinements with a matching CRC follow as the budget allows.
* After a refresh is requested (``reg_req`` rises for the write), every tile of the display
  is sent in a clean base packet whose header is transferred after that edge. A packet that was
  already under way does not count, since the receiver that asked for the refresh may have
  missed its first words.

Budget and credit
-----------------

======================================  ======================================================
Case                                    Outcome
======================================  ======================================================
two or more budgets close together      The newest budget waiting to cross wins. The skipped
                                        count tells how many were overwritten. The last budget
                                        of any burst is always delivered, and a delivered
                                        budget is always one that the pacer sent, never a mix
                                        of two.
budget event and a word, one cycle      The word is charged to the new budget, so the credit
                                        becomes the budget less 4, saturating at 0.
a word while the credit is 0            The credit stays 0. The word is sent.
======================================  ======================================================

Budget-starved status
---------------------

The bit exists in A1 only. In A0 every outcome below reads 0.

======================================  ======================================================
Case                                    Outcome
======================================  ======================================================
set and a write of 1, one cycle         The set is kept, so the bit reads 1 afterwards.
write with bit 3 at 0                   The bit keeps its value.
budget event and a core reset           The reset clears the bit and the interval. A budget
                                        whose toggle pair the reset cut is lost, and one still
                                        pending on the network side arrives after the release
                                        as the first event, which only opens an interval.
budget event and a network reset        The reset makes no event, because the toggle pair is
                                        held in reset on both sides (Rashtel-PXE tile encoder
                                        design review, SP-6). A budget that it cut is lost.
                                        The bit and the interval are unchanged, so an interval
                                        at zero credit that spans the reset sets the bit at
                                        the next budget event.
network reset alone                     No event comes from it, after an odd or an even number
                                        of budgets alike (Rashtel-PXE tile encoder design
                                        review, RC-3), so it never sets the bit.
======================================  ======================================================

Registers
---------

======================================  ======================================================
Case                                    Outcome
======================================  ======================================================
W1C write and a new event, one cycle    The set wins, so an event is never lost.
PERF write and an event, one cycle      Order free. The event may be counted or lost, so the
                                        testbench clears the counters while idle.
refresh while a sweep runs              The sweep restarts at address 0. ``init_busy`` falls
                                        512 cycles after the last request (1,024 in D0).
======================================  ======================================================

AXI port and errors
-------------------

* Encode bursts go before detect bursts. Detect beats take every cycle that encode beats
  leave free.
* A detect pass with an error on any beat makes no decision, and the sweep goes on with the
  next tile.
* An encode pass with an error on any beat runs to its end. Its status word has the AXI error
  flag set, and the commit only clears ``in_flight``. A base pass is therefore picked again,
  and a refinement keeps its plane.
* Errors on several beats of one pass set ``STATUS.axi_error`` once and give one flagged
  packet.

Back-pressure
-------------

A low ``stream_ready`` fills the output FIFO. The packer waits when the FIFO is full, or when
the end FIFO already holds 8 packet ends. The coder, the transform and encode fetching then
wait in turn. Detection never waits.


Resets
======

Each domain can be reset alone. The table gives what each port does while one domain is in
reset and after it leaves reset.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Port
     - Core reset
     - Network reset
     - Register reset
   * - AXI4
     - ``m_axi_arvalid`` and ``m_axi_rready`` are low. The interconnect's port is reset too.
       Fetching starts after the initialization sweep.
     - unaffected
     - unaffected
   * - budget
     - A budget in transfer is lost. The credit and the interval count are 0 until the next
       event. A budget that the pacer gives during the core reset is held on the network side and
       delivered as the first event after the reset ends.
     - Pulses are ignored. No event comes from the reset. The credit is unchanged.
     - unaffected
   * - stream
     - Words of the packet may still be offered for two or three ``clk_net`` edges after the
       reset is asserted. The word offered after that stays offered, unchanged, until it is
       taken, and no further word of the packet follows. Once that word is taken and the core has left reset, an aborted
       close comes first if a packet is still open on the port.
     - ``stream_valid`` is low. A packet cut on the port is not closed. The first word after
       the reset is a header.
     - unaffected
   * - register port
     - ``reg_ack`` falls within three ``clk_reg`` edges and stays low. A request waits and is
       served once the core leaves reset, with every register at its reset value. A request
       still high when the core leaves reset is served then with its own address and data, even
       where ``reg_ack`` rose for it before the reset, and the next request waits until that
       access has ended, so its ``reg_ack`` and ``reg_rdata`` are its own.
     - unaffected. ``init_busy`` rises for the refresh sweep.
     - ``reg_ack`` is low. A write cut by the reset takes effect as issued or not at all.

* A packet has started on the port when at least one of its words has been transferred and
  its status word has not.
* A write caught by a core reset may take effect twice, before and after the reset. This
  changes no register's meaning.
* After a register reset a request may be raised in the first ``clk_reg`` cycle after the
  domain leaves reset, and is served normally.
* A network reset empties the output FIFO and starts the refresh sweep. Every tile is then sent
  again at base.
