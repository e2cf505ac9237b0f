p01: first placement
====================

The full block through floorplan, macros, pins, power grid, scan swap, spare groups, global
placement and scan stitching, with placed timing at the slow corner (ideal clocks, 5% derate,
the SDC's uncertainty). Inputs of commit 909c17b. Command: ``make check THREADS=8``.

Floorplan
---------

* Core 2,353.0 x 1,568.7 um, die 2,393.3 x 1,614.1 um, utilization 52.93%.
* Coefficient buffers face each other across a 90 um channel; the closest macro pair is
  40.6 um apart.
* 490 spare groups on an 80 um grid, 6.45% of cell area, every site within 55.3 um of a group.
* 14 core chains of 950 or 951 flops, one net chain of 269 and one register chain of 82.

Timing
------

=========  ===========  =========  =========
Clock      Setup WNS    Setup TNS  Hold WNS
=========  ===========  =========  =========
clk_core   +0.523 ns    0          -0.697 ns
clk_net    +1.180 ns    0          -0.325 ns
clk_reg    +8.760 ns    0          +0.209 ns
=========  ===========  =========  =========

The worst core setup path runs from the colour transform's FIFO read pointer to its Y output.
All 705 hold misses end at SRAM input pins, as the plan expects before the tree and its delay
cells, and none is repaired at this stage. The A1 eligibility path through the kept
low-watermark cell has 1.35 ns of setup slack (0.4 ns required).

Placed setup on clk_core is within the 5% (0.42 ns) that the trial asks for, with margin, so
no RTL change was made for timing. Hold, the clock tree and routing follow in the first full
pass. Shift mode meets setup and hold with ideal clocks.
