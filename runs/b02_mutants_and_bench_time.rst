b02: mutants, coverage and bench time
=====================================

Sign-off's coverage and mutant checks on commit 513b0a6 (run in ``signoff run --only
coverage,mutants``) passed coverage but failed the control mutants, and the bench time stood
at 38.5 s against the 40 s that all runs may take together::

    FAIL  mutants      1 of 2 items passed, 394 s
            fail control: 60 % (at least 70), 12 of 20 caught (1 others proved equivalent, 1 set aside)

Cause and fix
-------------

The survivors sat where no run looked: a register address bit, FRAME_BASE bits, the class at
its exact thresholds, the text rank of the first pick, ``reg_ack`` in the first edges of a reset,
the saturating plane counter, detect errors during encode traffic, and the packer taking an
item while a header waits. Each got a check or a stimulus in the testbench, written from the
specification, and a twelfth run (stream) holds the stream off. The reset, budget and geometry
runs were shortened to what they prove. No RTL changed.

=================================  ==========  ==========
Figure                             513b0a6     834aadd
=================================  ==========  ==========
bench time (all runs)              38.5 s      21.1 s
lines covered                      99.2%       99.6%
branches covered                   98.2%       98.8%
mutants caught, all draw           26 of 30    29 of 30
mutants caught, control draw       12 of 20    17 of 20
=================================  ==========  ==========

Still open
----------

* Mutants 97 and 104 change the merge of candidates from different banks. No run sends more
  than 512 tiles, because bases go out about one every 1,090 cycles, so the merge is never
  reached. A run that does would take about 9 s of bench time.
* Mutant 108 (the register request guard) and mutant 13 (an unreset first synchronizer stage)
  are equivalent in functional mode by reasoning, not by proof.
* Eight coverage points are left: three branches for tile indexes of 2,560 and above, the
  stamp clamp (32,768 intervals), an offer state that cannot occur, the test-mode reset bypass,
  and the decision counter's saturation.
