r14 and r15: the first whole sign-off
=====================================

Run r14 took the RTL of commit 486d367 (the stale-pass and stream-port fixes) from synthesis to
the filled GDS with ``make final BUILD=build/flow THREADS=8``. Synthesis to the final views took
5 minutes and the Activ and GatPoly fill 38. The whole ``signoff run`` on it stopped early in
every check that reads the final netlist::

    ERROR rtl          0 of 1 items passed, 32 s
            error run: yosys exited with 1: .../layout/final.v:67068: ERROR: Cannot add cell
            `\clk_reg_root_0' because a signal with the same name was already created
    FAIL  parasitics   0 of 3 items passed, 317 s
            fail slow_1p08V_125C: 6 of 62641 loaded nets have no or partial parasitics (unrouted or
            open?): clk_reg_root_0, clk_reg_root_1, clock_tap, clock_trunk_0, clock_trunk_1 and 1 more

Cause and fix
-------------

The clock stage created each trunk buffer and its output net under one name, which a Verilog
netlist cannot hold. The six nets also read as unextracted, so sign-off timed them without
wire parasitics. This held for runs r01 to r13 as well, whose sign-off slack (run r11) was
therefore judged without the parasitics of the core trunk and the clk_reg roots. The nets now
take a ``_net`` suffix (commit bfda1c1).

At global route r14 left 10 gcell edges over the adjusted capacity after repair, around the plane
coder east of the upper coefficient buffer and under the pin edge of state bank 1. Three
placements of the same netlist were judged at global route on scratch copies of the scripts:

==================================================  ========  ========  ==============
Placement (run)                                     Setup ns  Hold ns   Edges over
==================================================  ========  ========  ==============
as r14, density 0.62                                +0.736    +0.100    10
density 0.58 (g01)                                  +0.838    +0.100    13
one site of padding around the coder's cells (g02)  +0.673    +0.100    85
placer given the router's layer adjustments (g03)   +0.720    +0.100    7
==================================================  ========  ========  ==============

The routability-driven placer had judged congestion against the full track capacity while the
router keeps a reserve on each layer, so g03 gives the placer the same reserve. It was adopted.
A hundred congestion rounds (g04) changed nothing: the router ends at round 25, where every
remaining edge still has free tracks. The 7 edges are one track over the reserve each, none is
short of physical tracks, and detailed routing is clean.

Run r15
-------

Run r15 rebuilt the layout with both changes (``make final BUILD=build/r15 THREADS=8``) and was
judged by ``signoff run signoff/pxe_encoder.toml -D build=build/r15 --record`` on the
configuration of commit 94524d6, which took 40 minutes. 28 checks passed. drc failed on the
kit's metal density rules alone (M1.j to M5.j, TM1.c, TM2.c, M2Fil.h to M5Fil.h), because metal
fill is left to the chip. Those rows are in ``signoff/pending`` with their figures. record failed
because the pending row that stood for the missing runs/signoff.csv still stood after the run had
written that file; the row is removed. The main rules of the deck, LVS and every other check
passed. ``runs/r15_signoff_excerpt.txt`` holds the report's lines, and runs/signoff.csv holds the
figures that the run recorded (written by the sign-off command).

==========================================  ==========  ==========
Figure                                      r14         r15
==========================================  ==========  ==========
setup slack, sign-off (func, slow)          +0.741 ns   +0.733 ns
hold slack, sign-off (fast)                 +0.036 ns   +0.047 ns
core clock insertion, skew (flow)           2.00, 0.29  1.98, 0.23
SRAM clock lead, largest (flow)             0.086 ns    0.076 ns
edges over the reserve after repair         10          7
cell area                                   1,376,242   1,375,186
power on the workload (typical)             not run     102.8 mW
IR drop VDD, VSS                            not run     0.081%, 0.062%
A1 path setup slack (flow)                  +1.891 ns   +1.706 ns
==========================================  ==========  ==========

The project's own checks on r15 (``make views final-checks equiv-final BUILD=build/r15``)
passed: clk_core 1.982 ns latest and 0.231 ns skew over 13,324 sinks with the eight SRAM clock
pins, clk_net 0.615 and 0.247 ns, clk_reg 0.290 and 0.008 ns; spares 4.52% of placed cell area
with every site within 56.3 um of a group; all 16 chains shift 13,668 flops in the routed
netlist; the routed netlist is equivalent to the RTL (mode replace, registers free, scan_en and
test_mode held at 0); the fast Liberty's clock-to-output delays are at most 0.45 times the slow
ones.

Not run
-------

* The kit's extra DRC rules (``[decks] extra_rules = false``), as a release of this size leaves
  them out.

Run r16
-------

``make signoff THREADS=8`` on a clean checkout of commit eab78db rebuilt everything from the
committed files in 87 minutes (layout and GDS 47, sign-off 38) and passed all six of its steps.
Its final DEF equals that of r15, and the sign-off run ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN pxe_encoder (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults

``runs/r16_signoff_excerpt.txt`` holds its report's lines.
