s01: first synthesis at COEFFS_PER_CYCLE = 16
=============================================

Synthesis of the whole block at the slow corner with registers kept and the A1 hook cell
kept. Inputs of commit 909c17b. Command: ``make synth``.

=========================  ======  ======
Unit                        Cells   Flops
=========================  ======  ======
u_wavelet                  15,089   5,317
u_classify                  6,102     413
u_scheduler                 5,799   1,078
u_colour_transform          3,854   1,672
u_plane_coder               3,362   1,231
u_fetch                     2,848     860
u_tile_state                2,159   1,262
top level (buffers)         1,680       0
u_bit_packer                1,418     182
u_crc32                       927      66
u_out_fifo                    780     198
u_csr                         687     171
u_reg_port                    577     157
u_stream_out                  574     141
u_coef_buffer                 493     118
u_change_detect               470     121
u_budget_sync                 284      98
u_governor                    270      71
synchronizers                  15      14
total                      47,388  13,170
=========================  ======  ======

Standard-cell area is 965,263 um2 and macro area 988,478 um2. Sign-off's size check counts
44,283 logic cells (buffers and ties aside).

The count is already 53% above the customer's 31,000 at 16 coefficients a cycle, and 16 is the
smallest value that meets the 48-cycle plane, so the parameter stays at 16. The wavelet (twice
its estimate, about 5,300 flops of line buffers, level-1 collection and low-band store) and the
classifier (60 comparators of 24 bits for four pixels a cycle against 15 stored colours) make up
most of the excess. The specification now gives 47,000 cells as the corrected planned size.
Nothing was padded or cut.
