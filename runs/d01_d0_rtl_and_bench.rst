d01: D0's RTL, bench and model
==============================

D0's RTL (commit 05aa0f1, bench at 0b5234f) reads C0's files with D0's own tile state and scheduler in
``rtl/d0/``, the wrapper of the 1024x64 macro, and ``PXE_REV_D0`` blocks for the register map,
the fetch unit's column count and the change decision's hit on its held tile. The bank of tile t
is t[1:0] and its address t[11:2], and a merge breaks equal keys by the lower address, then the
lower bank (Rashtel-PXE tile encoder specification, section Revision D0).

First synthesis
---------------

=================================  ===========  ===========
Figure                             C0           D0
=================================  ===========  ===========
standard cells                     54,599       52,440
standard-cell area                 1,130,216    1,090,917 um2
flip-flops                         15,590       15,093
flip-flops behind clock gates      83.3%        82.8% (118 gates)
scheduler flip-flops               2,525        2,182
tile-state flip-flops              1,297        1,140
=================================  ===========  ===========

The governor's one-cycle loop (credit to the held use count) and the merge stage were timed on the
synthesized netlists at the slow corner with ideal clocks and no wires, as relative figures: the
loop 3.15 ns in D0 against 3.34 ns in C0, the merge stage 2.66 ns against 2.53 ns, the extra
being the address compare of the tie. A0's, A1's, B0's and C0's netlists from these sources equal
their releases' (``make netlist-check``, C0 against release 1.2's netlist, whose checksum
``runs/r29_netlists.sha256`` was taken from a clean worktree of commit a011a3f).

Assertions
----------

C0's assertions are kept. Two are new: ``sweep_covers_display`` (every display tile is read once
a sweep) and ``merge_*_ranked``, which compares each merge with a reference ranked by tile index.
The merge check fired on the geometry run with the address tie-break removed, and the sweep check
on the workload with the sweep's last address one short.

Bench
-----

Every run of C0 runs under D0. D0's own checks are in ``tb/pxe_tb_d0.svh``: the legal edges (one
half tile, six tiles, 80 half tiles, a 1x50 display at full stride) in reset_reg, and in cases a
full 2560x1600 screen built through the ports (about 1.2 million cycles), the large-display rate
and a full-size refresh (``init_busy`` 1,033 to 1,053 cycles, the first 48 bases in tile order).
The bench cannot load the banks, since sign-off takes a reach into the macro for a reach into
the design. The extra bench of D0's sign-off configuration adds the bank monitor and loads the
banks through it for runs that reach tile 3,999 and every bank (large), write every address of
every bank in a refresh (refresh_full) and take the rate on a loaded screen (large_rate).

Each new check was seen to fail on a copy of the RTL with one fault: the scan range taken as
4a + b <= T (edges: wrong highest address per bank), the display range one short (large: tile
3,999 never sent), the initialization sweep ending at address 1,022 (refresh_full), picture
offers from bank 0 alone (the figure read 505.8 against 320), and a picture use count stuck
(the refill check). The port check of the refresh's timing, the D0 part of the clamped screen
and the port parts of edges were not seen to fail: the faults tried broke the design before
these checks were reached.

==============================  ===========  ===========================================
Figure                          Bound        D0, cases run
==============================  ===========  ===========================================
large_refine1_tile_cycles       <= 320       292, with a budget event every 200 clk_net
                                             cycles as B0's rate window sends them
==============================  ===========  ===========================================

With no budget event during the window the same window reads 369 (banks loaded) and 371 (built
through the ports). With a steady interval count every changed tile has the same age, each sweep
finds the lowest-address tiles first, and many picks of the next held set are refused by the
dispatch's check. The specification states the condition.

C0 in the bench
---------------

C0's sweep checks (geometry grow, class write, static refresh, stamp clamp) moved from C0's own
bench into the bench's runs, and a static screen whose ages have all passed 2^15 checks that
every decision takes 6 or 7 cycles. That check catches control mutants 99 (``sweep_found`` stuck
at 1, decisions of 10 cycles) and 108 (``interval_parity`` stuck at 0, 13 cycles) at the ports,
which release 1.2's bench missed. The bank monitor stays in C0's extra bench with idle_change and
scan_enable, which catches a bank enable that ignores ``scan_en`` (995 enables while it was high).
Sign-off's own runs on C0 (``--only design,bench,coverage,mutants``, not a release run): lines
100% (1,995 of 1,995), branches 99.39% (815 of 820, release 1.2 98.66%), mutants 29 of 30 and
control 20 of 20 (release 1.2 18 of 20). Of the five branches left, three are ``bank < 5`` arms
that no legal display reaches.

The same runs on D0: lines 100%, branches 99.76% (824 of 826). Under sign-off's simulator, with six
runs side by side, D0's geometry run took 46.5 s and cases 41.6 s, over the 40 s that sign-off
notes for its gate-level and mutant checks, and C0's geometry 43 s.

Model
-----

The model gains D0's geometry limits, mapping, scan range, initialization sweep, register resets
and ID (70 tests, 10 new, each seen to fail on a broken copy of the model). The test cases in
``tests/cases`` regenerate byte for byte.

Also seen
---------

On a static screen whose ages have all passed 2^15, C0's and D0's phantom sweeps still write one
clamp a sweep, on the entry that the guard read of change detection's held tile returns (2,442
bank writes for 391 decisions in 100,000 cycles on C0, 4,715 on D0). Such a clamp can take a D0
decision to 7 cycles, the limit. The specification's section Revision C0 now says so.
