r01 to r13: clock tree and routing
==================================

Runs r01 to r13 took the stitched placement through the clock tree, global and detailed routing to the final
views, from one synthesis (965,682 um2 of cells before scan). The scripts of run 13 are those of commit 52f431d. Runs 3 to 13 were made with ``make
BUILD=build/route THREADS=8 droute`` and ``flow/final.tcl`` on the routed database, runs 1 and 2 stage by stage
from the same scripts. Slack figures are the flow's own over both modes at the slow and fast corners.
Sign-off figures come from ``signoff run`` with ``--only slack,clocks,electrical,routing,antenna,placement,
macros,grid`` on the final DEF of runs 4, 6, 9 and 11, and with ``--only drc`` on the GDS of runs 11 and 13.

Runs
----

===  =======================================  =========  ========  ===  =======  ==========  =======  =========
Run  Change                                   Reached    Setup ns  TNS  Hold ns  Overflow    DRC      Cell um2
===  =======================================  =========  ========  ===  =======  ==========  =======  =========
1    trunk of 6, four taps, one tree pass     10_groute  +0.822    0    +0.039   146 on 120  not run  1,371,051
2    trunk of 4, one tap, gated trees first   11_droute  +0.714    0    +0.036   127 on 103  1,765    1,418,979
3    Metal5 straps between rails              12_final   +0.806    0    +0.033   163 on 133  0        1,423,422
4    90 um channel under the FIFO             12_final   +0.864    0    +0.020   37 on 30    0        1,373,042
5    port buffers, hold margin 0.03 ns        12_final   +0.984    0    +0.061   27 on 26    0        1,374,943
6    SRAM clock lead aimed at 0.08 ns         12_final   +0.899    0    +0.051   22 on 22    0        1,378,512
7    tree without the tool's own options      12_final   +1.203    0    +0.073   65 on 50    0        1,377,523
8    those options from the tool layer        11_droute  +0.762    0    +0.072   22 on 22    0        1,378,512
9    port buffers checked again after repair  12_final   +0.919    0    +0.053   23 on 23    0        1,378,626
10   hold margin 0.06 ns                      11_droute  +0.796    0    +0.072   15 on 15    0        1,379,207
11   hold margin 0.10 ns                      12_final   +0.883    0    +0.085   24 on 23    0        1,381,049
12   run 11 again from the final scripts      12_final   +0.883    0    +0.085   24 on 23    0        1,381,049
13   rows 3 um from macros, Metal1 band       12_final   +0.854    0    +0.086   5 on 5      0        1,382,079
===  =======================================  =========  ========  ===  =======  ==========  =======  =========

Setup and hold are extracted figures where the run reached 12_final, and detailed-route estimates otherwise
(global-route estimates for run 1). Overflow is the global router's count of tracks over the adjusted capacity,
on that many gcell edges, after repair. Every one of these edges still had free tracks (GRT-9010), so the
router went on, and detailed routing left no marker in any run from 3 on. DRC is the router's checker over
the filled layout, fixed supply wires included.

===  ============  =======  ============  ==========  =======================
Run  Insertion ns  Skew ns  SRAM lead ns  Hold cells  Sign-off
===  ============  =======  ============  ==========  =======================
1    3.188         1.497    0.625         2,782
2    2.124         0.458    0.135         2,142
3    2.125         0.457    0.134         2,107
4    2.119         0.311    0.126         1,863       hold -0.003, 143 ports
5    2.072         0.397    0.162         2,150
6    2.099         0.286    0.099         2,426       hold +0.002, rst_core_n
7    2.337         0.752    0.313         1,893
9    2.085         0.272    0.098         2,428       hold -0.006
11   2.084         0.273    0.103         2,612       drc: M1.e 4, NW.b1 20
13   2.091         0.258    0.084         2,208       drc passed, unfilled GDS
===  ============  =======  ============  ==========  =======================

Insertion and skew are taken over every core-clock sink, the SRAM clock pins included, at the slow corner.
Run 1 is from placement estimates, the others from extraction. The sign-off column lists what failed among
the checks that were run; clocks, routing, antenna, placement, macros and grid passed every time.

Clock tree
----------

The first tree put six buffers on the trunk and four taps at the centroids of the sink quadrants, and built
the gated branches in the same pass as the taps. The gated registers came out last::

    n 13317 min 1.691181 {u_tile_state.u_state_bank[0].u_bank.u_macro/A_CLK} max 3.187918 {u_wavelet.wr_mask[26]$_DFF_P_/CLK}
    gate u_wavelet.u_write_gate.u_gate clk 2.269 gclk 2.467

The tree builder saw each clock gate as a plain sink, so every gated branch added its own 0.7 to 0.9 ns on
top. We now build the trees behind the gates first, and the tree below the tap in a second call, which then
balances each gate against its branch. The trunk hop was raised from 350 to 700 um, which halves the trunk
to four buffers (the tap drives at 0.78 ns instead of 0.96). With the gates balanced, one tap at the centroid
gave 1.95 to 2.40 ns at placement, and four taps 2.09 to 2.59 ns, so we kept one.

The tree builder clocks the SRAMs early by their own insertion delay. Run 5 read 0.120 ns of lead at the
coefficient buffers on placement estimates and 0.162 ns after extraction, which the final stage rejected::

    Error: final.tcl, 36 final: SRAM clock lead 0.162 ns over target

The tree stage now delays any SRAM clock pin that leads by more than 0.08 ns with one small buffer.

Run 7 left out the two options of the tree builder's own (a skew bound and no holding back of whole trees),
to see whether the flow needs them. It does: skew rose to 0.752 ns and the SRAM lead to 0.313 ns, and the
final stage stopped. The options now come from the tool layer, and run 8 reproduced run 6 exactly.

Routing
-------

Run 2 routed clean, but the router's checker over the filled layout found 1,765 Metal5 spacing markers
between VDD and VSS. Each lay where the via stack from a Metal1 rail to a TopMetal1 strap landed 0.23 um from
a Metal5 strap of the other net::

    VSS Metal5 32.66 31.88 715.26 33.48
    VDD Metal5 70.595 33.71 72.525 34.33

The straps now sit midway between two rails (offset 9.45 um), 0.78 um from either stack. Straps centred on
the rails (offset 7.56 um) left rails without a connection (PDN-0179).

Global routing overflowed in one place in runs 1 to 3, in the 41 um channel between the pin edge of state
bank 3 and the output FIFO above it. The bank's pins span its whole width, so most of them have to leave
sideways under the FIFO. A 90 um channel took the overflow from 163 to 37 tracks and gave back 50,000 um2 of
repair cells. Placed setup slack went from -0.008 to +0.704 ns with it. What overflow is left is spread
thinly, and every edge still has free tracks.

Sign-off
--------

On run 4, sign-off failed on 143 ports without a buffer, and on hold at the fast corner on a scan path from
a spare flop::

    fail hold/func/fast_1p32V_m40C: -0.003245 ns (at least 0), spare_324_1_sdfrbp_1/Q to u_wavelet.l1_high[3][2][3][4]$_DFF_P_/SCD

Run 5 buffers every switching port before the tree. A repair later took rst_core_n's buffer away (run 6), so
the repairs are now followed by a check that gives such a port a buffer again. Hold at the fast corner reads
up to 0.08 ns lower in sign-off than in the flow's own extraction, on short scan paths. Run 9, with a margin
of 0.03 ns, missed by 6 ps::

    fail hold/func/fast_1p32V_m40C: -0.005808 ns (at least 0), spare_352_1_sdfrbp_1/Q to u_wavelet.b_lane[2][3][2]$_DFF_P_/SCD

The flow read +0.07 ns on the same path. Run 11 repairs hold with a margin of 0.10 ns, and passed every check
that was run::

    figures: ... cell_area_um2=1.381e+06 wire_length_um=4.0201e+06 period_ns=8.474 setup_slack_ns=0.83896 hold_slack_ns=0.03265
    SIGNOFF PARTIAL pxe_encoder-route (not signed off): 8 passed; not run: lock, design, bench, ...

Sign-off read the core clock at 1.72 ns of mean latency with 0.281 ns of skew, and 66 ps of clock slew.

The kit's DRC deck on the filled GDS of run 11 (main rules only, ``decks.extra_rules = false``) found two
faults that the router's checker cannot see, because both lie against the drawing inside a macro::

    fail rule/M1.e: 4 of '5.16. M1.e Min. space of Metal1 lines if, at least one line is wider than 0.15 um ...' at (985.45, 851.93) ...
    fail rule/NW.b1: 20 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1668.64, 441.22) ...

The M1.e markers are Metal1 wires that the router laid along the pin edge of a coefficient buffer, 0.19 um from
Metal1 that the macro's abstract leaves out. The NW.b1 markers lie along the west edge of the output FIFO,
whose NWell reaches its boundary, 1.76 um from the NWell of the last cells in each row. Run 13 keeps Metal1
0.5 um clear of every macro edge and stops the rows 3 um from the macros instead of 2. The deck then passed on
the merged GDS of run 13 before fill (17 minutes). The fill adds only Activ and GatPoly shapes, and raised no
marker of its own on run 11.

What was not run
----------------

- Power, IR drop and LVS by the sign-off command, the kit's extra DRC rules and the density rules, and the
  gate-level simulations. Slack, clocks, electrical and routing were not run again on run 13, only the
  flow's own extracted timing.
- The equivalence check of the routed netlist. The equivalence hook takes the scan outputs off the netlist by
  deleting their declarations, but in the routed netlist port buffers drive them, so the checker rejected the
  netlist as unparsable (net.v:80451, scan_out used before its declaration).
- The scan shift simulation on the routed netlist.
- The density rules on the GDS. The Activ fill holds only 6,182 shapes, because the rows leave no room.
- A second draw of the placement, to see how much of the difference between runs is noise.
