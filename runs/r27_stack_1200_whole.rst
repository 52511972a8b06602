.. ---------------------------------------------------------------------------
.. r27_stack_1200_whole.rst
.. The speed grade 1200's stack: one whole normal sign-off run
.. ---------------------------------------------------------------------------

=============================================================
R27: the speed grade 1200's stack, one whole normal sign-off
=============================================================

R24's whole run of the grade's stack had failed two checks: ``ir``, whose
'tool:' row was added while the run went on, and ``levels``, which read the
block's first report. This run is the whole sign-off of the stack with the
row and the block's PASS report in place, without the release bars.

In the development tree at commit 50eb824, ``signoff run
signoff/kakapo_stack_1200.toml --out build/signoff_stack_1200_whole -j 6``
ran on signoff 1.6d from 18:28 to 21:02 (154 minutes), beside the release
run R26 until 19:23 and CI on a clean clone of e73beb5 from 19:28 to 19:56.
It read the development builds of the grade: the block and the stack of
R24, whose final DEFs equal R26's (sha256 edf8dd61d453f624... and
16388dddfdfc0d01...), and the block's PASS report of R24's ``--record`` run
in ``build/signoff_kakapo_1200``. It ran with 6 jobs, so that its early
checks would not meet R26's stack sign-off in memory; its drc took
9,228 s against 6,053 s at 12 jobs in R26.

Verdict
=======

::

   SIGNOFF OPEN kakapo_stack_1200 (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, goals, faults

The stack is open on ``ir`` alone, under its 'tool:' row, and every other
check passed: drc (9,228 s), lvs, levels on the block's PASS report,
record (17 of 17 figures within 2% of R24's), timing of the eight copies
(setup +80.0 ps, hold +24.7 ps), mutants (86.7% and 95.0%) and coverage
(98.5% and 96.8%). Its ``ir`` read R24's and R26's figures::

   OPEN  ir           0 of 2 items passed, 1746 s
         fail drop/VDD: 8.6153 % (at most 2), 60.3 mV at u_dec5 (84.672, 1617.84) [open: tool: ...]
         fail drop/VSS: 7.274 % (at most 2), 50.9 mV at u_dec7 (83.648, 2205.36) [open: tool: ...]

``check-stack-ir`` stands in at 1.372% (VDD) and 1.321% (VSS) (R26).
Every figure of the run equals R26's, power 760.9 mW among them.
