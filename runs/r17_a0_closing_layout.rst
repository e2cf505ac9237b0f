r17: A0 closing layout
======================

Run r17 is ``make final`` and the whole sign-off on commit 2dd34d9, on 8 threads, with
``signoff run signoff/pxe_encoder.toml --record``. It is the first layout with the SRAMs' Liberty
read from the kit and with the macro channels held to 45% in global placement (run g05), and the
first sign-off without the kit's density rules. Sign-off ended ``SIGNOFF PASS``: 29 checks
passed, and frozen, rebuilt, levels, faults and record were not applicable (record because the
run wrote ``runs/signoff.csv``). The excerpt is ``runs/r17_signoff_excerpt.txt``. The bench was
that of commit a8b13ee.

SRAM Liberty
------------

The flow platform's copy of the 1P SRAM Liberty gives the output pins ``max_capacitance :
"6.4e-14"`` in a library whose capacitance unit is 1 pF. The kit's own views give ``0.064``,
and the two differ in that line alone (slow and fast views compared with ``diff``). Synthesis,
the layout and the equivalence hook now read the kit's views. The capacitance violations that
repair found dropped at every stage, while the number of repair buffers barely moved, because
repair then buffered other nets for slew and fanout:

=============================================  ============  ============
Repair (log lines of the stage)                platform      kit
=============================================  ============  ============
placement: capacitance violations found        376           8
placement: buffers inserted                    486           498
clock tree stage: capacitance violations       392           19
clock tree stage: buffers inserted             343           486
global route: capacitance violations           376           0
global route: buffers inserted                 552           487
cells at global route                          64,205        63,871
cell area at global route (um2)                1,375,181     1,372,624
=============================================  ============  ============

The platform column is the flow of commit a84b6b7 run again on this machine, the kit column run
n00 of the same netlist flow (runs/g05_macro_channels.rst). Taking the limit from the kit
removed 334 cells and 2,557 um2 at global route. Sign-off's electrical check, which reads the
SRAM views that the configuration gives, passes with 19 of 19 items.

Closing figures
---------------

=========================================  ==============  ==============
Figure                                     r15             r17
=========================================  ==============  ==============
gcell edges over the reserve               7               4
router DRC after detailed route            0               0
setup slack, sign-off (ns)                 +0.733          +0.960
hold slack, sign-off (ns)                  +0.047          +0.052
setup slack, slow corner / fast (ns)       --              +0.960 / +3.154
hold slack, slow corner / fast (ns)        --              +0.248 / +0.052
core clock insertion, latest (ns)          1.98            2.01
core clock skew with SRAMs (ns)            0.23            0.25
A1 path setup slack, flow (ns)             +1.71           +2.27
placed cells                               64,206          64,173
cell area (um2)                            1,375,186       1,376,894
logic cells (sign-off)                     44,491          44,550
power on the workload (mW)                 102.8           102.7
IR drop (sign-off, worst rail)             0.081%          0.073%
spares, placed area and reach              4.5%, 56 um     4.51%, 56.3 um
=========================================  ==============  ==============

The first column is r15's record. Clock figures and the A1 path come from ``make
final-checks`` and the flow's final report, the rest from sign-off. The synthesized netlist is
the same file as that of run n00, so the A1 changes behind their define leave A0's netlist as it
was. ``make views``, ``make final-checks``, ``make equiv-final`` and ``make xcheck`` passed on
this layout.

Not checked here
----------------

The kit's extra DRC rules (``extra_rules = false``) and the density rules were not run. The
mutant survivors 13, 97, 104 and 108 are those of run b02.
