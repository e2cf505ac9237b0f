p03: power on a static 1920x1200 screen, B0 and C0
==================================================

A zero client spends most of its time on a screen that does not change: every tile sent and
lossless while detection sweeps. No run of the locked testbench builds such a screen, so the
extra bench has a static run (``+test=static``, not among its regular runs). It sets a display
of 60 x 1,200 lines (2,280 tiles) of flat tiles with ``CODING.base_plane`` = 0 and a generous
budget, so that one base pass makes each tile lossless, waits until every tile is, prints
``FIGURE static_from_ns``, and holds the static screen for 500 us while detection sweeps it.
About 40.4 ms of simulated time go to building the screen, at the coder's 48 cycles a plane.

Sign-off's power group alone measured each layout over that window, from its own configuration
(``signoff/pxe_encoder_b0_static.toml`` and ``signoff/pxe_encoder_c0_static.toml``, which name
the run and the window by its figures): B0's release layout of run r22 and C0's layout of run
r28. Each netlist run took 12 to 18 minutes in sign-off's simulator. Both printed all 2,280
bases and BENCH PASS, with the window from 40,375,040 ns to 40,875,039 ns.

=======================================  ==========  ==========
Group, static screen                     B0 (mW)     C0 (mW)
=======================================  ==========  ==========
state banks, five 512x64                 39.14       0.29
coefficient buffers and output FIFO      0.17        0.17
flip-flops                               33.56       16.30
spare flip-flops                         2.52        0.01
clock buffers and gates                  15.46       9.34
combinational logic                      2.27        0.88
leakage                                  0.02        0.02
total                                    93.13       27.01
=======================================  ==========  ==========

In B0 the scan reads all five banks in nearly every free cycle, and the scheduler's 2,431
ungated flip-flops take its results (13.2 mW). In C0 every sweep is a phantom sweep, so the
banks see only the detection's lookups and decisions and the guard reads, and the scheduler's
gates stay shut. What is left is the detection path itself: the fetch unit's 877 free-running
flip-flops (4.4 mW), the classifier behind its gate (2.1 mW), and the free clock trees (7.1 mW).

Not measured: a busy full screen, where every bank holds display tiles, which the plan
estimates at about 97 mW for C0 (Rashtel-PXE tile encoder specification, section Revision C0).
