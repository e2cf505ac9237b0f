run,commit,stage,clock,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells,note
s01,909c17b,synthesis,,,,,,,965263,47388,first synthesis at COEFFS_PER_CYCLE 16; 44283 logic cells
p01,909c17b,global placement,clk_core,0.523,0.000,-0.697,,,965263,47388,ideal clocks; slow corner; all hold misses at SRAM inputs
p01,909c17b,global placement,clk_net,1.180,0.000,-0.325,,,965263,47388,ideal clocks; slow corner
p01,909c17b,global placement,clk_reg,8.760,0.000,0.209,,,965263,47388,ideal clocks; slow corner
b01,513b0a6,rtl bench,,,,,,,,,plane_cycles 62 before the packer change and 48 after it
r01,52f431d,global route,clk_core,0.822,0.000,0.039,146 on 120,not run,1371051,,trunk of 6 and four taps; insertion 3.19 ns skew 1.50 ns
r02,52f431d,detailed route,clk_core,0.714,0.000,0.036,127 on 103,1765,1418979,,trunk of 4 and one tap with gated trees first
r03,52f431d,final,clk_core,0.806,0.000,0.033,163 on 133,0,1423422,,Metal5 straps between rail via stacks
r04,52f431d,final,clk_core,0.864,0.000,0.020,37 on 30,0,1373042,,90 um channel under the output FIFO; sign-off hold -0.003 and 143 ports unbuffered
r05,52f431d,final,clk_core,0.984,0.000,0.061,27 on 26,0,1374943,,port buffers; hold margin 0.03 ns
r06,52f431d,final,clk_core,0.899,0.000,0.051,22 on 22,0,1378512,,SRAM clock lead aimed at 0.08 ns
r07,52f431d,final,clk_core,1.203,0.000,0.073,65 on 50,0,1377523,,tree without the tool's own options: skew 0.75 ns
r08,52f431d,detailed route,clk_core,0.762,0.000,0.072,22 on 22,0,1378512,,options from the tool layer
r09,52f431d,final,clk_core,0.919,0.000,0.053,23 on 23,0,1378626,,port buffers checked after repair; sign-off hold -0.006
r10,52f431d,detailed route,clk_core,0.796,0.000,0.072,15 on 15,0,1379207,,hold margin 0.06 ns
r11,52f431d,final,clk_core,0.883,0.000,0.085,24 on 23,0,1381049,,hold margin 0.10 ns; sign-off slack clocks electrical routing antenna pass; DRC M1.e 4 NW.b1 20
r12,52f431d,final,clk_core,0.883,0.000,0.085,24 on 23,0,1381049,,run 11 again from the final scripts
r13,52f431d,final,clk_core,0.854,0.000,0.086,5 on 5,0,1382079,,rows 3 um from macros and Metal1 band; sign-off DRC main rules pass; insertion 2.09 ns skew 0.26 ns
c01,52f431d,global placement,clk_core,0.654,0.000,-0.692,,,,47388,placement flow as CI runs it (ideal clocks); clk_net +1.518; clk_reg +8.851; A1 path +1.731; utilization 52.94%; spares 6.43%
b02,834aadd,rtl bench,,,,,,,,,bench 21.1 s; lines 99.6% branches 98.8%; mutants 29 of 30 and 17 of 20; plane_cycles 48; detect 4.000; decision 6
b03,a8b13ee,rtl bench,,,,,,,,,refresh during a base pass and core reset under a stall fail on cfe01c6 and pass; bench 26.6 s; lines 99.65% branches 98.84%; mutants 29 of 30 and 17 of 20
r14,486d367,final,clk_core,0.756,0.000,0.084,10 on 10,0,1376242,47352,new RTL through GDS; whole sign-off stopped on a cell and a net of one name (clk_reg_root_0); DRC main rules pass; metal density fails
g01,486d367,global route,clk_core,0.838,0.000,0.100,13 on 13,,1376081,47352,place density 0.58 instead of 0.62; not adopted
g02,486d367,global route,clk_core,0.673,0.000,0.100,85 on 79,,1377418,47352,one site of padding each side of the plane coder's cells; not adopted
g03,486d367,global route,clk_core,0.720,0.000,0.100,7 on 7,,1375181,47352,placer given the router's layer adjustments; adopted in r15
g04,486d367,global route,clk_core,0.720,0.000,0.100,7 on 7,,1375181,47352,as g03 with 100 congestion rounds; the router still stops at round 25
r15,94524d6,final,clk_core,0.777,0.000,0.078,7 on 7,0,1375186,47352,first whole sign-off: OPEN on the metal density rules alone; insertion 1.98 ns skew 0.23 ns
r16,eab78db,final,clk_core,0.777,0.000,0.078,7 on 7,0,1375186,47352,make signoff on a clean checkout; same DEF as r15; SIGNOFF OPEN with drc metal density rows pending; 29 checks pass
x01,94524d6,drc with extra rules,,,,,,,,,GDS of r15 with a copy of the configuration setting extra_rules true; the extra rules add no marker; only the metal density rules fail as in r15
b06,317fc06,rtl bench,,,,,,,,,encode sub-block 272 cycles with the detect sweep running; 238 base 105 one-plane 130 two-plane refinement with detect bursts held off by the probe
n00,8448bbe,global route,clk_core,1.024,0.000,0.100,24 on 23,,1372624,,SRAM Liberty from the kit; 21 edges over reserve in the congestion report after repair
g05,2c6211c,global route,clk_core,0.999,0.000,0.100,1 on 1,,1376872,,45% partial blockage in the macro channels during global placement; 4 edges over reserve
g06,2c6211c,global route,clk_core,1.067,0.000,0.100,6 on 6,,1379626,,g05 plus one site of padding on the classifier; 6 edges over reserve; not kept
r17,2dd34d9,final,clk_core,0.960,0.000,0.052,4 on 4,0,1376894,64173,SRAM Liberty from the kit and macro channel blockages; whole sign-off SIGNOFF PASS; power 102.66 mW; IR 0.073%
b04,317fc06,rtl bench,,,,,,,,,working tree on 317fc06; bank merge phase in geometry catches mutants 97 and 104; X read data while rvalid is low; bench 28.6 s; lines 99.65% branches 98.84%; mutants 29 of 30 and 19 of 20
r18,1a8da2c,final,clk_core,0.960,0.000,0.052,4 on 4,0,1376894,64173,make signoff on a clean checkout; SIGNOFF PASS 30 passed; DEF equal to r17
b05,1193c62,rtl bench,,,,,,,,,A1 bench phases; A1 configuration lines 99.65% branches 98.84%; mutants 29 of 30 and 17 of 20; runs under 40 s once the bank merge runs in A0 only
e01,1193c62,final,clk_core,0.960,0.000,0.052,,0,1376894,64173,A1 metal-only ECO on r17: 1 and 18 spare cells; 31 nets rerouted; base-layer XOR empty; A1 equivalent to its RTL; whole sign-off SIGNOFF PASS
r19,353d3a9,final,clk_core,0.960,0.000,0.052,4 on 4,0,1376894,64173,release 1.0: make signoff and make signoff-a1 with --release on a clean checkout; SIGNOFF PASS for both with nothing open
t01,c9a6502,final timing summary,clk_core,0.993,0.000,0.094,,,1376894,64173,make timing-summary on the final A0 and A1 layouts of r17 and e01; speed limit bank 0 read into read_q[2]
b07,99eb5c8,rtl bench,,,,,,,,,B0 rate figures in the sweep run: 75.3 against 72; 97.3 against 96; 100.0 against 96 (104.7 in sign-off run); 1.249 pixels a cycle; 310 cycles pass to pass; probe steady 72.0 and 96.0
r20,c5a1c12,final,clk_core,1.053,0.000,0.093,402 edges over the reserve,0,1593602,75209,B0 layout with A0 pins and read registers at their pins; sign-off setup +0.908 hold +0.063; SIGNOFF FAIL on the RTL match (row added after the run started) with three rate goals open
r21,431e783,final,clk_core,0.960,0.000,0.052,4 on 4,0,1376894,64173,A0 and A1 on a clean checkout with B0 in the tree; SIGNOFF PASS for both; DEFs and netlists equal to release 1.0's
b08,5f2a2eb,rtl bench,,,,,,,,,B0 rate windows: passes overlapped in the transform and the bench's stream tracking fixed; 69.3; 292; 93.5; 93.2 (92.9 in sign-off run); 1.250 (1.327); RTL match of the packed scheduler passes
r22,5f2a2eb,final,clk_core,0.821,0.000,0.092,358 edges over the reserve,0,1599907,74747,B0 working build; SIGNOFF PASS with --record; sign-off setup +0.689 hold +0.057; mutants 27/30 and 17/20
r23,298d21e,final,clk_core,0.821,0.000,0.092,358 edges over the reserve,0,1599907,74747,release 1.1 (flow figures are B0's): make signoff; signoff-a1 and signoff-b0 with --release on fresh clones; SIGNOFF PASS for all three with nothing open; A0 and A1 layouts equal release 1.0; B0 equal to r22
b09,af1b28f,rtl bench,,,,,,,,,B0 bench for surviving mutants: floor with a stalled address channel; bases and text ranked across banks 2 and 3; mutants 3; 94 and 95 caught in both simulators; 29 and 110 survive (time only)
r24,af1b28f,final,clk_core,0.821,0.000,0.092,358 edges over the reserve,0,1599907,74747,B0 working build with the bench of b09 (layout of r22); SIGNOFF PASS with --record; mutants 28/30 and 19/20; bench runs 43.5 s in the whole run and 29.8 s alone
b10,991d6f9,rtl bench,,,,,,,,,B0 bench: half-row screen with bank 1's pair at half-tile pace and a held AXI error; mutant 29 caught in both simulators; correct design passes at 19 of 19 release delays and the mutant shows at 12 of 19
r25,991d6f9,final,clk_core,0.821,0.000,0.092,358 edges over the reserve,0,1599907,74747,B0 working build with the bench of b10 (layout of r22); SIGNOFF PASS with --record; mutants 29/30 and 19/20; bench runs 41.8 s in the whole run and 34.1 s alone
r26,155ac04,final,clk_core,0.821,0.000,0.092,358 edges over the reserve,0,1599907,74747,release 1.1 cut again (flow figures are B0's): make signoff; signoff-a1 and signoff-b0 with --release on fresh clones; SIGNOFF PASS for all three with nothing open; A0 and A1 layouts equal release 1.0; B0 equal to r22; B0 mutants 29/30 and 19/20
p02,991d6f9,power breakdown,,,,,,,,,B0 workload power of sign-off run r25 (layout of r22) by kind and unit: banks 26.93 mW of which banks 1 to 4 21.48 on scan reads at MEN duty 0.66; flip-flops 49.34 with 5878 free-running at 29.07; clock 22.63 with free trees 14.04; spares 2.54; 62.0% of flip-flops gated
c01,81ac8e0,rtl bench,,,,,,,,54174,C0 first RTL with sweeps on demand; 83.3% of flip-flops gated; workload bank reads 440400 to 24435; locked geometry run fails three refill-order checks that rest on B0's sweep timing
c02,4163e84,rtl bench,,,,,,,,54599,C0 scan on B0's timing with phantom sweeps and guard reads; ports equal to B0's on all twelve locked runs; workload A_MEN cycles 444051 to 92574
r27,427da45,final,clk_core,1.179,0.000,0.083,,0,1605600,,C0 working build; SIGNOFF PASS; 71.26 mW; own floorplan check failed on the spare gate's plain enable flop
r28,a011a3f,final,clk_core,0.963,0.000,0.093,751 edges over the adjusted capacity (all with free tracks),0,1593820,,C0 working build; SIGNOFF PASS with --record; sign-off setup +0.849 hold +0.032; 70.50 mW on the workload; mutants 29/30 and 18/20 by the locked bench
p03,a011a3f,power static screen,,,,,,,,,static 1920x1200 screen every tile lossless while detection sweeps; sign-off power group alone on B0's release layout 93.13 mW and C0's layout of r28 27.01 mW
r29,a011a3f,final,clk_core,0.963,0.000,0.093,751 edges over the adjusted capacity (all with free tracks),0,1593820,,release 1.2 (flow figures are C0's): make signoff; signoff-a1; signoff-b0 and signoff-c0 with --release on fresh clones; SIGNOFF PASS for all four with nothing open; every final layout equal to its working build; B0's sign-off step run twice after a memory kill
d01,05aa0f1,rtl bench,,,,,,,1090917,52440,D0 RTL: interleaved banks and merge ties by tile index; 82.8% of flops gated; bench 12 of 12 under D0 with FIGURE large_refine1_tile_cycles 292; C0 mutants 29/30 and 20/20 and branches 99.39% by the bench
d02,11fd7fd,final,clk_core,0.213,0.000,0.089,19 edges over the reserve before repair and 11 after (none short of tracks),0,1549868,52440,D0 layout in its own outline 2637.12 x 1776.60 um at 53.05%; insertion 1.977 skew 0.291; spares 4.51% of placed area within 51.1 um; four quadrant spare gates
r30,b016adc,final,clk_core,0.213,0.000,0.089,11 edges over the reserve (none short of tracks),0,1549868,52440,D0 working build; SIGNOFF PASS with --record after a first run whose gate-level cases and geometry runs ran past the 20-minute time-out; sign-off setup +0.043 hold +0.057; 81.08 mW on the workload
p04,838d1d6,power static screen,,,,,,,,,D0 static 2560x1600 screen: not measured; the static run needs about 8.4 million cycles to build 4000 lossless tiles, over its 7 million limit and the gate-level time-out
r31,838d1d6,final,clk_core,0.213,0.000,0.089,,0,1549868,52440,release 1.3 cut (flow figures are D0s): SIGNOFF PASS at --release for D0 A0 A1 and B0 on fresh clones; C0 fails gatesim (geometry run on the final netlist past the 20-minute time-out in two attempts); release not complete
r32,9ad07bd,synthesis,,,,,,,,47609,A0 after the reset-crossing fix: 6 flops more (13185); make reset-check passes in A0 A1 B0 C0 D0 where A0 had 71 samplers of registers cleared out of step; bench 12 of 12 in each revision
r33,87d8063,rtl bench,,,,,,,,,refused picks: new rate windows fail on the present scheduler (B0 and C0 one-bank 337.8 and D0 large display 474.5 cycles a pass against 320); mend by dropping claimed tiles from the sweep gave 292 but broke the base order and was not kept
r34,dd2e1b1,final,clk_core,0.980,0.000,0.074,,0,1423299,47231,A0 B0 C0 D0 laid out again after the enable and reset-crossing mends; A0 SIGNOFF PASS with --record (setup +0.876 hold +0.026 106.68 mW); B0 fails on the open one-bank rate window; C0 and D0 fail only through the open rate runs (24 checks passed each); A1 not run
r35,bbdeadc,final,clk_core,1.057,0.000,0.071,,0,1757702,67986,refill mend in B0 C0 D0: B0 SIGNOFF PASS (--record; setup +0.994 hold +0.040 121.17 mW) and A1 SIGNOFF PASS (30 checks); C0 and D0 laid out (flow setup +1.027 and +0.251) and their sign-off runs stopped in gate-level runs (C0 26 groups passed; D0 24 passed with bench coverage mutants open on the large-display window 326.8 against 320); one-bank rate 292.1 (was 337.8)
r36,060222d,final,clk_core,1.044,0.000,0.098,,0,1378400,47538,register-port and encode-stride mends in every revision and D0 merge without blocker; all laid out again (flow figures are A0s; B0 with a skew stage and scan_en repair); SIGNOFF PASS for A0 (29) and B0 (29); C0 FAIL (rtl in the full run only; gatesim geometry past the time-out); D0 not ended at landing (26 passed; gatesim cases needs over the time-out); A1 see record
r37,f2ca463,final,clk_core,0.854,0.000,0.067,,0,1780609,67251,C0 and D0 signed off again on their r36 layouts with longer time-outs; C0 SIGNOFF PASS (29); D0 FAIL on its die (4928910 um2 against 4875000) and a stale pending row (all 24 gate-level runs passed); flow figures are C0s
