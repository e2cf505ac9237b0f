p04: D0's power on a static 2560x1600 screen, not measured
==========================================================

D0's static-screen configuration (``signoff/pxe_encoder_d0_static.toml``) runs sign-off's power
group alone on the bench's static run, as run p03 did for B0 and C0. The run builds every tile of
the display to lossless with one base pass from plane 10 to 0 and flat tiles, then holds the
static screen for the window while detection sweeps.

Sign-off takes the activity from a run of the final netlist. The first attempt stopped at its
time-out::

    ERROR power        0 of 1 items passed, 2713 s
            error run: the workload test=static fails on the final netlist: no verdict after 40 minutes

A second attempt with three times the time-out was stopped by hand after 96 minutes, once the
same run on the RTL (``make sim REVISION=D0 TEST=static``, 34 s) had failed::

    ERROR at 59344571.5 ns: static display: 692 of 4000 tiles not lossless after 7001999 cycles
    3308 packets: 3308 bases, 0 refinements (0 text), 0 dropped, 0 aborted, 0 with AXI error

A lossless base pass takes the coder about 2,100 cycles, so 4,000 tiles need about 8.4 million
cycles, over the run's limit of 7 million, which was set for C0's 2,280 tiles. At gate level that
build would take about two hours at the simulator's 9.5 us of simulated time a second. The run
stays in the bench as it is and fails under D0; it is not one of the bench's sign-off runs. The
figure is open, with the specification's estimate of about 29 mW. A static screen loaded through
the bank monitor would need the receiver model loaded to match, which was not written.
