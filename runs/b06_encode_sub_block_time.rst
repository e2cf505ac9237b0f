b06: encode sub-block time on the workload run
==============================================

The specification bounds a one-plane refinement at 72 cycles a sub-block and a two-plane one at
96, set by the wavelet's buffer writes. The bench reports only the coder's time within a plane
(``plane_cycles``), so a probe module, ``runs/b06_rate_probe.sv``, wraps the top-level bench and
times the wavelet's finished sub-blocks. Inputs of commit 317fc06, whose RTL without
``PXE_REV_A1`` is the frozen A0 RTL and whose bench is that of a8b13ee. Each figure is from the
workload run on the simulator, with the file list of ``make sim TEST=workload`` plus the probe,
top ``pxe_rate_probe``, and the plusargs ``+refine_planes=1`` or ``2`` and ``+sweep_off=0`` or
``1``. With ``+sweep_off=1`` the probe forces the fetch unit's ``det_want`` low, so no detect
burst is issued. The bench passed in all four runs.

Results
-------

The interval is the mean time before each finished sub-block after the first of a pass.

====================  =====  =========  ==========
Pass                  Bound  Sweep on   Sweep off
====================  =====  =========  ==========
base, planes 10 to 6  240    272        238
refinement, 1 plane   72     272        105
refinement, 2 planes  96     272        130
====================  =====  =========  ==========

::

    RATE refinement planes 1: 579 sub-blocks after the first of a pass, mean interval 272.0 cycles
    RATE refinement passes start every 1088.0 cycles (187 gaps)
    RATE 15936 encode bursts issued behind 15.00 outstanding bursts on average
    RATE refinement planes 1: 663 sub-blocks after the first of a pass, mean interval 104.8 cycles
    RATE refinement passes of 1 planes: 95918 cycles, 56561 beats, 63648 writes, wavelet waits 23231 on the level-1 collection, 7735 on the level-2 intake, 1989 on the sub-block close
    RATE refinement planes 2: 378 sub-blocks after the first of a pass, mean interval 130.1 cycles
    RATE refinement passes of 2 planes: 67478 cycles, 32246 beats, 48384 writes, wavelet waits 22018 on the level-1 collection, 6930 on the level-2 intake, 1890 on the sub-block close

Cause
-----

With the detect sweep running, as in use, every encode burst is issued behind 15 outstanding
bursts. The fetch unit issues an encode burst only when the transform's 16-beat FIFO has room,
and a detect burst whenever a burst slot is free, so detect bursts fill the slots while the FIFO
drains. An encode pass then gets about one beat in four, and base and refinement passes alike
take 272 cycles a sub-block. Passes start every 1,088 (refinement) to 1,108 (base) cycles.

With the sweep held off, the wavelet sets the time. Its level-1 collection holds one row pair,
and the wavelet takes no beat while that pair waits for the writer. Over 221 one-plane passes
(434 cycles each on average) the wavelet waited 105 cycles a pass for the collection, 35 for the
level-2 intake and 9 for the close of a sub-block. The writes themselves are as planned, 72 a
sub-block for one plane and 96 for two.

No RTL changed. Both limits are entered in the design review (SP-11 and SP-15).

Not run
-------

* The sweep-off figures need a force in the probe and describe no mode of the design.
* The figures come from the bench's memory at 6 cycles of latency. A longer latency lengthens
  the sweep-on figure further, and that was not measured.
* No change to the fetch or the wavelet was simulated.
