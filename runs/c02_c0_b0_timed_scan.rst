c02: C0's scan on B0's timing, port for port equal to B0
========================================================

Run c01 showed that three refill-order checks of the locked geometry run rest on when B0's
sweeps run. C0 (commit 4163e84) therefore keeps B0's scan timing and stops only the bank reads
that cannot change a result. Every sweep starts, takes its arbitration slots and merges in
B0's cycles. A sweep reads the display's banks when one is wanted or the last sweep ended with
a candidate, and otherwise runs as a phantom sweep (Rashtel-PXE tile encoder specification,
section Revision C0).

The first version of the phantom sweep enabled no bank at all. It passed every bench run, but
the output ports of the changes and axi runs differed from B0's. A write is forwarded into reads
granted up to four cycles before it, and no demand can reach those reads: a commit or a change
decision that lands on a scan read just granted found a phantom read where B0 had read the
entry. A phantom read now still enables the bank of each open pass's tile (a list of up to four
in claim order; the bench never had more than two open) and of the tile that change detection
holds for its decision. An assertion in the tile state checks that no scan result takes a
forwarded write other than a clamp on a bank that it did not read. With either guard removed it
fired and the ports differed from B0.

The comparison logged, every core cycle, the stream's valid, ready, last and data and every
field of the AXI address channel, for all twelve locked runs, with B0's design file and with
C0's, under the project's simulator. The logs are equal in all twelve (926,300 events in
geometry). The locked bench passes on C0 with no assertion firing, and C0's extra bench passes.
Sign-off's lock, design and bench groups pass (bench 17 of 17).

==============================  =================  =========================================
Workload                        B0                 C0
==============================  =================  =========================================
scan grants                     88,080             88,080 (87,854 live, 226 phantom,
                                                   16 guard reads)
bank reads, banks 0 to 4        88,499, 88,078     87,384, 502, 502, 473, 473
                                each of 1 to 4
cycles with ``A_MEN`` high      444,051            92,574
==============================  =================  =========================================

The reads of banks 1 to 4 fall before the bench sets its 32-tile display. On the workload the
sweeps keep finding candidates until the run ends, so nearly all of the saving comes from
reading only the display's banks. Phantom sweeps were more common in the axi run (13,760 of
81,431 grants) and in changes (5,534 of 25,760).

Synthesis gives 54,599 cells and 15,590 flip-flops, 83.3% of them behind clock gates
(scheduler 97.2%, tile state 97.8%). A0's, A1's and B0's netlists still match their releases'
checksums.

Not covered by any test:

* Once entries reach age 2^15, B0 clamps them at every sweep and C0 only at live sweeps, so the
  clamp's writes, and the grants of the clients below them, take other cycles. No bench run
  reaches that age.
* A display made larger without a refresh: C0's bank enable uses the tile count from before the
  grant, so reads granted in the three cycles before the new size reaches the scheduler and the
  two after can miss a bank that B0 counts. The geometry and geometry_grow runs showed no
  difference.
* The class term of the altering-decision demand: removing it survives both benches. A class
  change alone cannot make an entry eligible, so it is equivalent by reasoning. It is kept, as
  the specification names it.
