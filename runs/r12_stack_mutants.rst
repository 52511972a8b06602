.. ---------------------------------------------------------------------------
.. r12_stack_mutants.rst
.. The stack's mutants after the stack bench's diversity test
.. ---------------------------------------------------------------------------

=================================================
R12: the stack's mutants with a diversity test
=================================================

What failed (R10)::

   FAIL  mutants      1 of 2 items passed, 1815 s
         fail all: 50 % (at least 85), 15 of 30 caught

Diagnosis: each mutant sits in one copy, and the stack bench decoded only
workload words, which converge in their first round. Restarts, later
rounds, the snapshot path and the decision rules of each copy were not
reached at the stack (the block's own bench reaches them in the block, 86.7%
in R09). The extra benches run the block's bench on a lone ``kakapo``, so
they add coverage but cannot see a mutant placed in ``u_decK``.

Fix: ``test=diversity`` in the stack bench (commits ce58898 and 347c723).
Each copy decodes four words of the diversity case, a channel restart, a
snapshot restart, a failed word and a late-converging word, checking every
beat and each copy's word count, fail count and last status. It passes on
the RTL in the sign-off's simulator (``bench 7 of 7``).

Runs of ``signoff run signoff/kakapo_stack.toml --only bench,mutants`` on
their own output folders, with the same draw of mutants as R10:

=============================================== ============== ===============
Bench                                           all (bar 85%)  control (70%)
=============================================== ============== ===============
workload and ring (R10)                         50.0% (15/30)  85.0% (17/20)
with diversity, words K, K+2, K+4 (ce58898)     73.3% (22/30)  95.0% (19/20)
with diversity, four words a copy (347c723)     73.3% (22/30)  95.0% (19/20)
and ring requests in a held core reset          73.3% (22/30)  95.0% (19/20)
=============================================== ============== ===============

The last row adds to ``test=ring`` a read of every copy's ID and a write of
its CTRL while the core is held in reset, with the answers that the
Kakapo-LDPC interface (section 8.3) gives: the abandoned flag and data 0,
and RING_STATUS.DROPPED afterwards. It failed as it should on an RTL whose
ring node drops the abandoned flag (``reply to hop 0 has header 80, expected
81``), and caught none of the survivors, which need a request in flight as
the reset comes.

The diversity words caught mutants 7, 9, 13, 15, 16, 18 and 29 and, among
the control draw, 94 and 109. The second form, which gives every copy both
restart kinds, caught none more. The check stays failed and is listed in
``signoff/pending``. The survivors:

====== ======================================================== =========================================================
Number Mutant                                                   Why it survives
====== ======================================================== =========================================================
4      ``ring_node`` ``!hold`` stuck at 1 (``u_dec1``)          needs a register request at a copy whose core is in
                                                                reset; the stack bench sends none then
6      ``round_seq`` ``restart_q`` stuck at 1 (``u_dec1``)      not understood: the copy meets both restart kinds and
                                                                its beats and status still match
11     ``ram_256x64`` read enable stuck at 1 (``u_dec7``)       extra SRAM reads, whose data nothing takes; by reasoning,
                                                                not proved
12     ``cfg_regs`` ``serve_read`` inverted in the abandon      needs a core reset during a register read; the block's
       flag (``u_dec0``)                                        ``test=reset_core`` makes one, the stack bench does not
14     ``core_rst`` stuck at 1 in a clock-gate enable           the clock runs during reset; power only, by reasoning
       (``u_dec3``)
21     ``test_mode`` stuck at 0 at a reset bypass (``u_dec4``)  shows only with test_mode at 1, which no functional run
                                                                sets
23     ``vn_lane`` message bit inverted, one lane (``u_dec5``)  not understood: the words decode to the same beats and
                                                                status
27     ``cn_unit`` slot 7 toggle condition inverted, one lane   not understood (the block's own survivor 108 is of the
       (``u_dec7``)                                             same unit)
106    channel SRAM read enable stuck at 1 (``u_dec1``,         extra SRAM reads; by reasoning, not proved
       control draw)
====== ======================================================== =========================================================

The sign-off did not try the survivors for equivalence at the stack ("the
design is too large"), so mutants without a functional effect count as
survivors here.
