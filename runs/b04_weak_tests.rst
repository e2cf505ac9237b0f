b04: unknown read data, the bank merge and the mutants left standing
====================================================================

Three weak points of the bench after the first full pass were looked at again on the working
tree on 317fc06: an unknown ``m_axi_rdata`` firing the packer's ``bits_clean`` assertion, the
merge of candidates from different state banks (SP-14, mutants 97 and 104), and the two
mutants judged equivalent by reasoning (13 and 108). The RTL is unchanged.

Unknown read data
-----------------

The assertion fires only for an unknown in a beat that is taken, that is with ``m_axi_rvalid``
high. With the AXI slave model driving X on ``rdata``, ``rresp`` and ``rlast`` during the core
reset and in every cycle with ``rvalid`` low, all twelve runs pass in the four-state simulator
(``make sim TEST=<run>``), and so does ``make xcheck`` on a copy of its bench with the same
unknown data. The fetch unit loads its beat copies every cycle, but each consumer qualifies
them: the CRC and the classifier with their beat valid, and the transform's input FIFO pushes
only with ``enc_beat_valid``. X in the ignored byte of each pixel also passes (workload, axi
and cases).

The assertion was reproduced by putting X into the data of the failed beat of the axi run. The
simulator stopped the run with 13 errors, the first a failure of
``pxe_tb.dut.u_bit_packer.bits_clean`` at 753.3 us.

The unknown goes through the transform, the wavelet and the coefficient buffer to the coder,
whose significance sets ``pk_count``, so ``pk_bits`` and ``pk_count`` are both unknown and
the property evaluates to X. This is pessimism of the four-state simulator. The specification
codes an error beat like any other and flags the packet, and in silicon the beat carries some
value, each of which is legal input to the coder. The slave model keeps giving inverted data
for a failed beat.

The unknown payload while ``rvalid`` is low stays in the slave model for every run. It means
something only in the four-state simulator, since sign-off's bench check runs in two states and
sees 0s and 1s there. A fetch unit changed so that a gap inside a burst is taken as an encode
beat (``enc_beat_valid <= (rvalid_q | mid_burst) & head_kind``) fails the axi run at 12.34 us on
``bits_clean``. With the old slave model, which held its last data, the same change was caught
later (13.39 us) by the transform FIFO's own assertion.

Bank merge
----------

The geometry run ends with a phase on a screen of 41 x 25 tiles (1,025 tiles), whose last tile
is the only one in bank 2. Its base goes out only after banks 0 and 1 have no pending tile left,
so the merge has to take it from bank 2. Five text tiles (200 and 300 in bank 0, 600 and 700
in bank 1, 1024 in bank 2) lie among flat picture tiles. No budget comes during the bases, so
every stamp is 0, and budgets of zero bytes then set the ages. Each of four short releases of
text refinements must pick one tile:

* tile 200, with equal keys in all three banks, and then tile 300 the same way;
* tile 600, one interval older than bank 0's candidate (low half of the age key);
* tile 700, at age 64 against 63, which only the high half of the key decides.

The budgets' ages are read by the scan, so the bench waits two sweeps after the last budget of
a group before it releases. An earlier version without that wait picked tile 300 from a merge
made while the interval was still rising. The bases of the 1,025 tiles take about 9.5 ms of
simulated time, one base every 1,088 cycles, set by the encode fetch of a full tile.

Sign-off's mutant check now catches both mutants in the geometry run::

    97,control,caught,test=geometry,"rtl/pxe_scheduler.sv:339: 'merge_bank == 3'(b)' stuck at 0, ..."
    104,control,caught,test=geometry,"rtl/pxe_scheduler.sv:65: '!first_valid || upper_greater || ...' stuck at 1, ..."

Mutant 97 leaves bank 2 out of the merge, and the run stops with ``1024 of 1025 tiles sent at
base``. Mutant 104 lets every later bank with a text candidate replace the running best, and
the first release refines tile 1024 instead of tile 200. A hand mutant in the simulator that
lets a later bank replace only an empty running best is caught by the third release (tile 200
instead of tile 600).

Mutants 13 and 108
------------------

``tools/mutant_equiv.sh`` cuts the mutated block out of the top together with the reset
synchronizers that drive it, writes the same unit with and without the mutant
(``scripts/make_mutant.py``), and checks the two from the reset of every domain, with
``scan_en`` and ``test_mode`` at 0 and the clocks free against each other. The unit's other
inputs are free, so a proof of the unit holds for the whole design.

=====================  =========  =====================  =======
Mutant                 Unit       Result                 Time
=====================  =========  =====================  =======
13                     out_fifo   no answer              5 min
108                    reg_port   difference at reg_ack  2 s
same_fifo (rewrite)    out_fifo   proved                 2 s
same_reg_port          reg_port   proved                 2 s
control                reg_port   difference at reg_ack  2 s
=====================  =========  =====================  =======

The two rewrites keep the function and the control mutant does not, so the script proves what
it should and tells apart what it should. Two more attempts at mutant 13 gave no answer either:
one on the whole design with a 600 s budget, from a job written by hand, and one on the unit
with registers that no reset sets taken as chosen after the reset.

Mutant 13 stays a survivor. The checker pairs the two first stages and cannot show them equal
after a reset. The state in which its induction step fails is one that its pairing allows and
no run was found to reach, with the mutant's first stage at 0x131 and the read pointer at 0.
We still judge the mutant equivalent. Whenever the FIFO's core side is in reset, its net side
has been reset at the same moment, and the read pointer stays 0 because the published write
pointer is held at 0. The unreset first stage therefore loads 0 at the latest
at the clock edge that ends the reset, which takes two core edges in functional mode. This is
reasoning, not a proof.

Mutant 108 stays a survivor too. The checker's difference withdraws ``reg_req`` before any
acknowledge and ticks both clocks together, so the core runs no faster than the register side.
The interface allows neither. Under the four-phase handshake the guard matters only if
``acknowledge_reg`` is still high when a new request reaches ``request``. That is at least
three register edges after ``request`` fell, while the acknowledge falls within three core
cycles and two register edges, so at 118 MHz against 50 MHz it has fallen by then, with no
edge to spare for a master that reacts to ``reg_ack`` without a register. A core slower than
about 75 MHz would expose it. This is reasoning, not a proof, and no run that keeps the
interface at the specified clocks can show the mutant.

Figures
-------

=================================  ===================  ===================
Figure                             before               after
=================================  ===================  ===================
bench time (all runs, sign-off)    18.6 s               28.6 s
geometry run (sign-off)            2.2 s                11.5 s
lines covered                      99.65%               99.65%
branches covered                   98.84%               98.84%
mutants caught, all draw           29 of 30             29 of 30
mutants caught, control draw       17 of 20             19 of 20
=================================  ===================  ===================

Both columns come from ``signoff run signoff/pxe_encoder.toml --only
lock,design,bench,coverage,mutants -j 4``. Before is the working tree on 317fc06 with only the
slave model's unknown ``rdata`` in it, after is the working tree with all the changes of this
run, committed as b7d71be (its bench and RTL). The twelve runs also pass in the four-state simulator after the change.

Still open
----------

* Mutants 13 and 108 survive, with the reasoning above. A k-induction with an open prover was
  not tried for mutant 13.
* The phase checks the merge for bases from an empty earlier bank and for text picks. No run
  lets a later bank win the base slot on age, or decides the picture slot between banks.
* The phase adds about 9 s to the geometry run, which leaves about 11 s of the 40 s for all
  runs together.
