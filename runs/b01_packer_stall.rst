b01: plane time in the workload run
===================================

The first top-level workload run (commit 513b0a6 before its packer change) printed
``FIGURE plane_cycles 62``, against the specification's 48 cycles a sub-block plane, with
``stream_ready`` held high.

Cause
-----

The coder hands the packer one group of 16 coefficients a cycle, up to 33 bits. The packer took
an item only while its accumulator held 32 bits or fewer, and emitted one word a cycle. With
dense low planes of 17 to 32 bits a group, the accumulator passed 32 bits every second or third
item, so the coder stalled one cycle in three while the packer could have taken the item in the
same cycle as the word left.

Fix
---

The packer also takes an item of up to 64 bits when a full word leaves in the same cycle
(accumulator at 64 bits or fewer), placing it 32 bits higher.

==============  ======  =====
Figure          Before  After
==============  ======  =====
plane_cycles    62      48
==============  ======  =====

Every other run still passed. The packer's input ready now depends on the FIFO's write ready in
the same cycle; synthesis of commit ca8cfe9 still met timing at placement.
