.. ---------------------------------------------------------------------------
.. r04_mutants.rst
.. Mutant run after the channel-noise word
.. ---------------------------------------------------------------------------

===================
R04: mutants
===================

The first mutant run caught 25 of 30 mutants over all modules (83.3%, bar
85%) and 19 of 20 in control logic. One survivor forced the slot of the
second syndrome rotator to 1, which wrongly places corrections but was not
seen because every bench word either converged or failed with a small
weight. A word of random channel values was added to the diversity case. It
leaves about half of the checks unsatisfied in its early iterations and
fails every round with a weight of 165. The next run caught 26 of 30
(86.7%) and 19 of 20 (95.0%), and the mutants check passed.

The survivors of that run and their analysis are listed below.

====== ========================================================= ====================================================================
Number Mutant                                                    Analysis
====== ========================================================= ====================================================================
7      ``round_seq`` bit 16 of ``step_q[1]`` stuck at 1          The decision word is also loaded on idle steps of a pass. Nothing
                                                                 reads it then, so no output changes. No test can show it.
12     ``chan_in`` bank compare inverted in the sum write enable The load then clears the other two banks at the same address. The
                                                                 three columns that share an address clear every bank between them,
                                                                 so every word is still cleared before it is read. No test can show it.
20     ``u_cg_word`` enable stuck at 1                           The decision-word clock runs at idle. Only power changes.
31     bit 3 of a syndrome octet count stuck at 0                Shows only when eight aligned parities are all unsatisfied in the
                                                                 iteration that sets the best weight. Open: a word with a burst
                                                                 error that stays unsatisfied is the better test.
108    ``cn_unit`` own-layer toggle enable stuck at 1 (lane 0)   The flip input is 0 outside the scatter phase, so the toggle changes
                                                                 nothing. No test can show it.
====== ========================================================= ====================================================================
