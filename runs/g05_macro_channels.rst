g05: macro channels at global route
===================================

The first full pass left 7 gcell edges one track over the reserve that global routing keeps for
detailed routing (run r15). Reading the SRAMs' Liberty from the kit (commit 51fd8f6) changed the
repairs and the placement, and the same flow then left 21 (run n00 below). Both runs put their
worst edges in the same place.

Cause
-----

The congestion report of n00 has 12 of its 21 edges in the channel between the north bank
``u_state_bank[1]`` and the fifth bank ``u_state_bank[4]`` below it, at x = 1,612 to 1,663 um
and y = 1,360 to 1,404 um, and 5 in the channel between the two coefficient buffers at its east
mouth (x = 1,461 um). All are horizontal. The channels are 41 um and 90 um high. The north
bank's pins face down into the first one over the 414 um that the two banks share, and the
placer filled both channels to the target density of 0.62 with the capture registers, the hold
buffers at the SRAM inputs and unrelated logic. Every net of those cells and pins leaves the
channel through its mouth, where the horizontal tracks ran out. The sources listed on these
edges are the banks' ``read_q`` nets, the wavelet's line registers and clock leaf nets. In r15
two of the seven edges were in the first channel as well.

::

    violation type: Horizontal congestion
        srcs: ... u_tile_state.u_state_bank\[0\].read_q\[51\] u_tile_state.u_state_bank\[1\].read_q\[43\] ...
        comment: capacity:24 usage:26 congestion:2
        bbox = (1612.8000, 1360.8000) - (1620.0000, 1368.0000) on Layer -

Fix
---

Global placement now holds the cells in each channel between facing macros to 45% with a
partial placement blockage over the span that the two macros share (flow/place.tcl, section
MACRO CHANNELS). The channels are found from the macros' boxes: three in this floorplan, the
two above and the one between the south-east bank and the output FIFO. The blockages are taken
off after global placement, because the spare groups already stand in the channels and
legalization would otherwise fail on them (DPL-0033 in the first try of g05).

A second run, g06, also padded the classifier's cells by one site, because its compare trees
held two of g05's four edges. Those two cleared, but six other edges came up one track over at
the corners of the coefficient buffers and the output FIFO, where the macros' Metal1 band cuts
the capacity of a gcell edge from 17 to 11 tracks. The padding was not kept.

Results
-------

Figures from ``10_groute.rpt`` and the router's log of each run, the last three from one synthesized
netlist, that of commit 8448bbe.

=====================  ==========  ==========  ==========  ==========
Figure                 r15         n00         g05         g06
=====================  ==========  ==========  ==========  ==========
SRAM Liberty           platform    kit         kit         kit
channel blockages      no          no          45%         45%
classifier padding     no          no          no          1 site
first-route overflow   18,817      21,214      17,058      14,389
edges over reserve     7           21          4           6
edges short of tracks  0           0           0           0
setup WNS, slow (ns)   +0.720      +1.024      +0.999      +1.067
cell area (um2)        1,375,181   1,372,624   1,376,872   1,379,626
=====================  ==========  ==========  ==========  ==========

The r15 column is its flow run again on this machine (``make`` on a clone of a84b6b7 up to
global route).

Still open
----------

Four edges stay one track over the reserve, with none short of physical tracks:

::

    Vertical    (439.2, 223.2)   - (446.4, 230.4)    capacity 17 usage 18   classifier
    Vertical    (453.6, 223.2)   - (460.8, 230.4)    capacity 17 usage 18   classifier
    Vertical    (460.8, 223.2)   - (468.0, 230.4)    capacity 17 usage 18   classifier
    Vertical    (1519.2, 849.6)  - (1526.4, 856.8)   capacity 17 usage 18   corner of a coefficient buffer

No fix that we can justify clears them: g06 showed that moving the classifier's cells moves the
single-track edges to macro corners. Detailed routing of the final run decides whether they
matter.
